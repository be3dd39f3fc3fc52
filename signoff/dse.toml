include = ["signoff/dse.limits.toml", "signoff/dse_power.toml"]
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

# Release 1.2 is a metal change of release 1.1's layout, and the RTL checks
# read release 1.2's RTL and its synthesis
[files]
synth = "build/dse/synth/dse.v"
def = "build/dse/eco_1.2/final/dse.def"
gds = "build/dse/eco_1.2/final/dse.gds"

# Hold everything but the change's own wiring to release 1.1
# The change rewires one spare gate on M1 to M4. The layers above, the
# supply straps on M5 to M9 among them, must come out as they were.
[frozen]
start = "build/release_1.1/source/build/dse/final/dse.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/dse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_shift.sdc"]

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
command = '''
mkdir -p build/fault_bench
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module dse_tb -Mdir build/fault_bench -o dse_tb $(python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], "tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv", *d["bench"]["files"])') > build/fault_bench/build.log
build/fault_bench/dse_tb +test=log_full +period_ns=0.941 | tee build/fault_bench/log_full.log
test "$(grep -v '^- ' build/fault_bench/log_full.log | tail -n 1)" = "BENCH PASS"
'''
says = "found the log full, expected UNCORRECTABLE set"
