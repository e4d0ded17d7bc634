set sdc_mode func
source constraints/prx_top.sdc
