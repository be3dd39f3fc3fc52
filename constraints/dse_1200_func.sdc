# dse functional mode of the 1.2 GHz grade

# Set the grade's figures
# The core clock is 833 ps. Each port budget keeps its share of the period:
# read return 35%, write data 40%, command, snoop and core reset 45%, and the
# AXI4-Lite port half of its own clock, as in the 1.0625 GHz grade.
set core_period 833
set read_return_budget 292
set write_data_budget 332
set scheduler_budget 376

# Read the functional constraints with these figures
source [file join [file dirname [info script]] dse_func.sdc]
