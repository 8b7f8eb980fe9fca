# Faulty shift constraints

source constraints/foglia_ccp_shift.sdc

# Take the clock gates' SE pins back to the propagated 1 of scan_en, so that
# the timer passes no clock edge through the gates
unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
