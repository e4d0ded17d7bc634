set sdc_mode func
set sdc_views 1
source constraints/prx_part.sdc
