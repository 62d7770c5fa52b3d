include = "signoff/nickeline_rc.limits.toml"
name = "nickeline_rc_eco"
# the patched copy of the sources, which make eco-source writes
design = "eco/design.json"
# every tool time-out doubled, since one costs a whole run of half an hour
patience = 2

# the resynthesized patched RTL, and the database after the ECO's last stage
[files]
synth = "build/eco/synth/nickeline_rc.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

# the release 1.1 database as the ECO started from it
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# signals and the grid share M1 to M7, so only the layers that carry power alone are held
layers = ["M8", "M9", "V7", "V8", "V9"]
# The cells that the ECO removed, as its patch and scan reports list them: the read
# multiplexer and IDCODE capture gates whose registers took new cones, the hold and
# repair buffers that fed only those registers' old data inputs, and the shift-hold
# cells of scan links that the recut replaced. Fill is redrawn around new cells and is
# not held.
except = [
  "hold6246", "hold6831", "rebuffer1428", "rebuffer3006", "rebuffer3776", "rebuffer902", "rebuffer903",
  "rebuffer930", "rebuffer931", "u_regs._1659_", "u_regs._1667_", "u_regs._1832_", "u_regs._1842_",
  "u_regs._1849_", "u_regs._1850_", "u_regs._1851_", "u_regs._1852_", "u_regs._1855_", "u_regs._1856_",
  "u_regs._1857_", "u_regs._1858_", "u_regs._1859_", "u_regs._1862_", "u_regs._1863_", "u_regs._1864_",
  "u_regs._1865_", "u_regs._1868_", "u_regs._1869_", "u_regs._1870_", "u_regs._1871_", "u_regs._1874_",
  "u_regs._1875_", "u_regs._1876_", "u_regs._1877_", "u_regs._1880_", "u_regs._1881_", "u_regs._1882_",
  "u_regs._1883_", "u_regs._1885_", "u_regs._1886_", "u_regs._1887_", "u_regs._1888_", "u_regs._1890_",
  "u_regs._1891_", "u_regs._1892_", "u_regs._1893_", "u_regs._1897_", "u_regs._1898_", "u_regs._1899_",
  "u_regs._1900_", "u_regs._1903_", "u_regs._1904_", "u_regs._1905_", "u_regs._1906_", "u_regs._1909_",
  "u_regs._1910_", "u_regs._1911_", "u_regs._1912_", "u_regs._1914_", "u_regs._1915_", "u_regs._1916_",
  "u_regs._1917_", "u_regs._1919_", "u_regs._1920_", "u_regs._1921_", "u_regs._1922_", "u_regs._1924_",
  "u_regs._1925_", "u_regs._1926_", "u_regs._1927_", "u_regs._1928_", "u_regs._1929_", "u_regs._1930_",
  "u_regs._1931_", "u_regs._1933_", "u_regs._1934_", "u_regs._1935_", "u_regs._1936_", "u_regs._1937_",
  "u_regs._1938_", "u_regs._1939_", "u_regs._1941_", "u_regs._1942_", "u_regs._1944_", "u_regs._1945_",
  "u_regs._1947_", "u_regs._1949_", "u_regs._1950_", "u_regs._1951_", "u_regs._1953_", "u_regs._1954_",
  "u_regs._1955_", "u_regs._1957_", "u_regs._1958_", "u_regs._1959_", "u_regs._1960_", "u_regs._1963_",
  "u_regs._1964_", "u_regs._1967_", "u_regs._1968_", "u_regs._1969_", "u_regs._1971_", "u_regs._1973_",
  "u_regs._1974_", "u_regs._1975_", "u_regs._1976_", "u_regs._1977_", "u_regs._1978_", "u_regs._1981_",
  "u_regs._1982_", "u_regs._1983_", "u_regs._1984_", "u_regs._1985_", "u_regs._1988_", "u_regs._1989_",
  "u_regs._1990_", "u_regs._1993_", "u_regs._1994_", "u_regs._1995_", "u_regs._1998_", "u_regs._1999_",
  "u_regs._2000_", "u_regs._2003_", "u_regs._2004_", "u_regs._2005_", "u_regs._2006_", "u_regs._2007_",
  "u_regs._2008_", "u_regs._2010_", "u_regs._2012_", "u_regs._2013_", "u_tap._357_", "u_tap._359_",
  "u_tap._361_", "u_tap._363_",
]
reason = "removed by the ECO: logic of the registers whose next state the patch changed, no longer read, and shift-hold cells of replaced scan links"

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

# mutants: the draw goes to the units that the patches edit; the others are mutated in the
# release 1.1 configuration
[[mutants.keep]]
module = "nrc_sync"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_reset_sync"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_sram_ctu"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_sram_region"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_sram_plan"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_input"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_lane"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_accum"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_fitter"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_alloc"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_seq"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

[[mutants.keep]]
module = "nrc_bist"
reason = "not edited by the release 1.2 patches, and mutated in the release 1.1 configuration"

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

# the change's own figures, derived in the ECO record from the patch's 375 synthesized cells
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "cells_removed"
max = 375

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
