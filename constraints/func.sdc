# Functional mode

source [file join [file dirname [info script]] puccoon_dic.sdc]

# Hold the test controls in the application state
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
