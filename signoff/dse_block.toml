# What every configuration of dse shares: macros, scan, allowed structures
# and planted faults. signoff/dse.toml (1.0625 GHz) and signoff/dse_1200.toml
# (1.2 GHz) include it with the L's layout files (signoff/dse_files.toml), and
# signoff/dse_rect.toml with the derivative's own, each with its own limits,
# design file and functional constraints.

related_clocks = [["clk", "cfg_clk"]]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["rr_data[640]", "rr_data[641]", "rr_data[642]", "rr_data[643]", "rr_data[644]", "rr_data[645]", "rr_data[646]", "rr_data[647]", "rr_data[648]", "rr_data[649]", "rr_data[650]", "rr_data[651]", "rr_data[652]", "rr_data[653]", "rr_data[654]", "rr_data[655]", "rr_data[656]", "rr_data[657]", "rr_data[658]", "rr_data[659]", "rr_data[660]", "rr_data[661]", "rr_data[662]", "rr_data[663]", "rr_data[664]", "rr_data[665]", "rr_data[666]", "rr_data[667]", "rr_data[668]", "rr_data[669]", "rr_data[670]", "rr_data[671]"]
reason = "the spare lane's read field holds the spare device's old contents, which the rebuild overwrites without reading"

# The withdrawn macro shape stops the build
[[fault]]
name = "withdrawn_macro"
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth-fresh"
says = "fakeram_256x128"

# A line that finds the log full still sets UNCORRECTABLE
[[fault]]
name = "irq_old_set_term"
patch = "tests/faults/irq_old_set_term.patch"
command = "tests/faults/bench_test.sh log_full"
says = "found the log full, expected UNCORRECTABLE set"

# A CONTROL or IRQ_STATUS write taken on the first edge of a configuration
# reset acts once on the core
[[fault]]
name = "old_toggle_clear"
patch = "tests/faults/old_toggle_clear.patch"
command = "tests/run_directed.sh cfg_reset_write"
says = "FAIL LOG_POP taken on the first edge of a configuration reset"

# A line is counted with its codewords, so a clear takes both or neither
[[fault]]
name = "old_line_step"
patch = "tests/faults/old_line_step.patch"
command = "tests/run_directed.sh clear_on_count"
says = "FAIL counters cleared with BASE_LINE moving"

# A core reset empties the line buffer, so the beats that wait after it
# leave as written
[[fault]]
name = "queue_head_no_reset"
patch = "tests/faults/queue_head_no_reset.patch"
command = "tests/run_directed.sh core_reset_buffer"
says = "differs from the rebuilt beat"

# The macro model drops its read data on an edge with ce_in low, as the
# kit's model does
[[fault]]
name = "model_holds_output"
patch = "tests/faults/model_holds_output.patch"
command = "tests/run_sram_model.sh"
says = "FAIL output lost on a disabled edge"

# Mutants that survive the locked bench in the draws with seeds 2 and 3
# A stage valid of a decode lane stuck at 1, or reset to 1, reaches no port
# of the block in the locked bench's runs: the outcome table and the line
# buffer take a lane's beat only when the tag pipeline says so. The decode
# lane's own bench checks the lane's out_valid in every cycle, and fails on
# each mutant planted in the lane module.
[[fault]]
name = "mutant_stage2_valid_stuck_1"
patch = "tests/faults/mutant_stage2_valid_stuck_1.patch"
command = "tests/run_decode_lane.sh"
says = "FAIL decoded codeword with none expected"

[[fault]]
name = "mutant_stage3_valid_reset_1"
patch = "tests/faults/mutant_stage3_valid_reset_1.patch"
command = "tests/run_decode_lane.sh"
says = "FAIL decoded codeword with none expected"
