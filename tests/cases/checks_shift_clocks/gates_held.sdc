# scan_en held at the clock gates' test enables as well, as at its port
set_case_analysis 1 $clock_gate_test_pins
