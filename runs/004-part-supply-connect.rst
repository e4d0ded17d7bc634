004: placed partition has cells on no supply net
================================================

The first run of flow/ci_place.sh on the partition failed its supply check in the func session:

.. code-block:: text

   unconnected supply pin place8648/VDD
   unconnected supply pin u_dline/place8591/VDD
   CI FAIL 5072 supply pins on no supply net
   [ERROR FLW-0940] 1 placed-design checks failed in mode func.

The 5,072 pins belong to the 2,536 buffers that the placer's repair added after the grid was built. The stock flow joins new cells to the supply only in its final report, so every database before it carries them unconnected, and the power grid check or an early IR run would see open cells.

We now run ``global_connect`` after detailed placement (POST_DETAIL_PLACE_TCL, flow/supply_connect.tcl) and again after the tree's repair (flow/post_cts.tcl). Rerunning detailed placement alone gave:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   CI PASS placed prx_part in mode func

The mbist and shift sessions had passed before the change, since only the func session checks supplies. Placed timing after the change was +0.695 ns, and the whole script then passed in all three modes.
