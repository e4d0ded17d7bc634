set sdc_mode flow
source constraints/prx_part.sdc
