include = "signoff/nickeline_rc.limits.toml"
name = "nickeline_rc_eco"
# the patched copy of the sources, which make eco-source writes
design = "eco/design.json"
# every tool time-out doubled, since one costs a whole run of half an hour
patience = 2

# the netlist synthesized from the patched RTL, and the metal-only ECO's layout; -D synth=FILE
# -D def=FILE -D gds=FILE for a trial build
[vars]
synth = "build/eco/synth/nickeline_rc.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# The base layout as released. The change is made in metal alone: the same cells in the same
# places with the fill, the same clock tree, pins, outline and ports, and the layers that carry
# power alone (M8, M9 and the vias above M7) untouched.
[frozen]
start = "build/layout/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8", "V9"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/nrc_port_if.sv", "build/eco/src/tb/nrc_tb_pkg.sv", "build/eco/src/tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/nrc_port_if.sv", "build/eco/src/tb/nrc_tb_pkg.sv", "build/eco/src/tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/tb/nrc_port_if.sv", "build/eco/src/tb/nrc_tb_pkg.sv", "build/eco/src/tb/sram/fakeram7_2048x39.v"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by placement, so the synthesized netlist has the scan ports unconnected (scan_out tied low)"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock's flops to another's"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port carries byte addresses of 32-bit words, so bits 1:0 are ignored"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous core reset pin, into u_reset_sync alone"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous register port reset pin, into u_front_reset on reg_clk and u_crossing_reset on clk"

# in capture the tester applies reg_rst_n against reg_clk, so it is no
# longer asynchronous at the pin, but it still reaches clk through a synchronizer
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["capture"]
reason = "the tester drives reg_rst_n on reg_clk in capture, and the core end of the register crossing takes it only through u_crossing_reset on clk"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "four-phase request level from reg_clk into u_request_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_we", "u_regs.port_word", "u_regs.port_wdata", "u_regs.port_geometry_fits"]
reason = "held by the host while the request is up, the geometry check one reg_clk cycle ahead of the request, and sampled by the core only when the synchronized request is served"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "four-phase acknowledge level from clk into u_acknowledge_sync on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held by the core while the acknowledge is up, and loaded into reg_rdata on the rising edge of the synchronized acknowledge"

# bist control and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "BIST start level from tck into u_start_sync on clk; the core starts a run on its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_active", "u_bist.bist_done"]
reason = "BIST running and done levels from clk into u_status_sync on tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist.bist_fail", "u_bist.bist_cycles"]
reason = "stand still while done is high, and are masked by the synchronized done before the TAP captures them"

# Release 2.0.1 spends at least 10% less than release 2.0 outside the macros (21.67 mW in run 038)
# and at least 10% fewer cells than its 54,171 placed cells, on the same function
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 19.5

[[goal]]
figure = "placed_cells"
max = 48750

# a metal-only change: no cell added, removed, resized or moved, and only the changed nets of the
# ECO stage's list (its changed_nets.txt) routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the ECO stage's 12 changed nets less the two unread revision nets, which carry no wire before
# or after the change
[[goal]]
figure = "nets_rerouted"
max = 10

# power and drop
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# added to each instance's Liberty power (3.09 mW clocked every cycle) to reach
# the specification's 5 and 6 mW; a 256x64 macro reaches its 3 mW on Liberty
# alone and gets no entry, since a value of zero is refused
macro_mw.fakeram_256x128 = 1.91
macro_mw.fakeram7_2048x39 = 2.91

[power.sources]
# generated by scripts/bump_sources.py from build/layout/6_final.def
# 3 x 6 bumps at 50 um, 16 um pads
VDD = [
  ["M9", 12.080, 6.080],
  ["M9", 12.080, 12.080],
  ["M9", 18.080, 6.080],
  ["M9", 18.080, 12.080],
  ["M9", 24.080, 6.080],
  ["M9", 24.080, 12.080],
  ["M9", 12.080, 102.080],
  ["M9", 12.080, 108.080],
  ["M9", 12.080, 114.080],
  ["M9", 18.080, 102.080],
  ["M9", 18.080, 108.080],
  ["M9", 18.080, 114.080],
  ["M9", 24.080, 102.080],
  ["M9", 24.080, 108.080],
  ["M9", 24.080, 114.080],
  ["M9", 12.080, 204.080],
  ["M9", 12.080, 210.080],
  ["M9", 12.080, 216.080],
  ["M9", 18.080, 204.080],
  ["M9", 18.080, 210.080],
  ["M9", 18.080, 216.080],
  ["M9", 24.080, 204.080],
  ["M9", 24.080, 210.080],
  ["M9", 24.080, 216.080],
  ["M9", 60.080, 54.080],
  ["M9", 60.080, 60.080],
  ["M9", 60.080, 66.080],
  ["M9", 66.080, 54.080],
  ["M9", 66.080, 60.080],
  ["M9", 66.080, 66.080],
  ["M9", 72.080, 54.080],
  ["M9", 72.080, 60.080],
  ["M9", 72.080, 66.080],
  ["M9", 60.080, 156.080],
  ["M9", 60.080, 162.080],
  ["M9", 66.080, 156.080],
  ["M9", 66.080, 162.080],
  ["M9", 72.080, 156.080],
  ["M9", 72.080, 162.080],
  ["M9", 60.080, 252.080],
  ["M9", 60.080, 258.080],
  ["M9", 60.080, 264.080],
  ["M9", 66.080, 252.080],
  ["M9", 66.080, 258.080],
  ["M9", 66.080, 264.080],
  ["M9", 72.080, 252.080],
  ["M9", 72.080, 258.080],
  ["M9", 72.080, 264.080],
  ["M9", 114.080, 6.080],
  ["M9", 114.080, 12.080],
  ["M9", 120.080, 6.080],
  ["M9", 120.080, 12.080],
  ["M9", 114.080, 102.080],
  ["M9", 114.080, 108.080],
  ["M9", 114.080, 114.080],
  ["M9", 120.080, 102.080],
  ["M9", 120.080, 108.080],
  ["M9", 120.080, 114.080],
  ["M9", 114.080, 204.080],
  ["M9", 114.080, 210.080],
  ["M9", 114.080, 216.080],
  ["M9", 120.080, 204.080],
  ["M9", 120.080, 210.080],
  ["M9", 120.080, 216.080],
]
VSS = [
  ["M9", 15.080, 57.080],
  ["M9", 15.080, 63.080],
  ["M9", 21.080, 57.080],
  ["M9", 21.080, 63.080],
  ["M9", 15.080, 153.080],
  ["M9", 15.080, 159.080],
  ["M9", 15.080, 165.080],
  ["M9", 21.080, 153.080],
  ["M9", 21.080, 159.080],
  ["M9", 21.080, 165.080],
  ["M9", 15.080, 255.080],
  ["M9", 15.080, 261.080],
  ["M9", 15.080, 267.080],
  ["M9", 21.080, 255.080],
  ["M9", 21.080, 261.080],
  ["M9", 21.080, 267.080],
  ["M9", 63.080, 3.080],
  ["M9", 63.080, 9.080],
  ["M9", 63.080, 15.080],
  ["M9", 69.080, 3.080],
  ["M9", 69.080, 9.080],
  ["M9", 69.080, 15.080],
  ["M9", 75.080, 3.080],
  ["M9", 75.080, 9.080],
  ["M9", 75.080, 15.080],
  ["M9", 63.080, 105.080],
  ["M9", 63.080, 111.080],
  ["M9", 63.080, 117.080],
  ["M9", 69.080, 105.080],
  ["M9", 69.080, 111.080],
  ["M9", 69.080, 117.080],
  ["M9", 75.080, 105.080],
  ["M9", 75.080, 111.080],
  ["M9", 75.080, 117.080],
  ["M9", 63.080, 207.080],
  ["M9", 63.080, 213.080],
  ["M9", 69.080, 207.080],
  ["M9", 69.080, 213.080],
  ["M9", 75.080, 207.080],
  ["M9", 75.080, 213.080],
  ["M9", 111.080, 57.080],
  ["M9", 111.080, 63.080],
  ["M9", 117.080, 57.080],
  ["M9", 117.080, 63.080],
  ["M9", 123.080, 57.080],
  ["M9", 123.080, 63.080],
  ["M9", 111.080, 153.080],
  ["M9", 111.080, 159.080],
  ["M9", 111.080, 165.080],
  ["M9", 117.080, 153.080],
  ["M9", 117.080, 159.080],
  ["M9", 117.080, 165.080],
  ["M9", 123.080, 153.080],
  ["M9", 123.080, 159.080],
  ["M9", 123.080, 165.080],
  ["M9", 111.080, 255.080],
  ["M9", 111.080, 261.080],
  ["M9", 111.080, 267.080],
  ["M9", 117.080, 255.080],
  ["M9", 117.080, 261.080],
  ["M9", 117.080, 267.080],
  ["M9", 123.080, 255.080],
  ["M9", 123.080, 261.080],
  ["M9", 123.080, 267.080],
]
