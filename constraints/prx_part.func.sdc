set sdc_mode func
source constraints/prx_part.sdc
