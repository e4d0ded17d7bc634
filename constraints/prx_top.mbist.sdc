set sdc_mode mbist
source constraints/prx_top.sdc
