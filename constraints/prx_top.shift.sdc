set sdc_mode shift
source constraints/prx_top.sdc
