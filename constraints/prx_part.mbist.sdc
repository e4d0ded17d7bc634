set sdc_mode mbist
source constraints/prx_part.sdc
