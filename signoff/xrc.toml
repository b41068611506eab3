include = "signoff/xrc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/xrc.v"
def = "build/finish/xrc.def"
gds = "build/finish/xrc.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/xrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xrc_shift.sdc"]

# SRAMs
# the layout reads copies of the macro LEFs that give every input pin a gate area for the antenna rule
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/floorplan/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/floorplan/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views give the end of their tables, 0.04 ns, as the limit, which no kit cell meets at the slow corner, and their setup and hold are flat across the tables, so these pins are held to the design's transition limit"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first placement, so the synthesized netlist and the RTL have the scan ports without chains"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; they hold the last bit of a tree for half a scan clock cycle"

[[allow]]
what = "unread_input"
names = ["esig_tlast", "haddr[0]", "haddr[1]", "hburst*", "hprot*", "hsize*", "htrans[0]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a word access, so the byte address, size, burst and protection of AHB-Lite are not needed and sequential and non-sequential transfers are alike; tlast has no meaning on the expected stream; the write data bits listed fall in no writable field at four lanes"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_rx_front.u_buffer.write_pointer_gray", "gen_lane[*].u_elastic_read.read_pointer_gray", "u_fail_log.u_writer.write_gray", "u_fail_log.u_reader.read_gray"]
reason = "Gray write and read pointers of the elastic buffers and the fail log, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_rx_front.u_buffer.overflow_toggle", "u_config_sync.request_toggle", "u_config_sync.request_seen", "u_status_sync.request_toggle", "u_status_sync.request_seen"]
reason = "request and acknowledge toggles of the configuration and status handshakes, and the elastic buffer overflow toggle"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_rx_reset_sync.stage2", "gen_lane[*].u_read_reset_sync.stage2", "u_center_reset_sync.stage2", "u_east_reset_sync.stage2", "u_hreset_sync.stage2"]
reason = "the synchronized reset of each domain, passed as a level into every domain that shares a crossing with it and synchronized again there"

[[crossing]]
scheme = "qualified"
from = ["gen_lane[*].u_rx_front.u_buffer.gen_entry[*].word"]
reason = "elastic buffer entries, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_lane_enable", "u_config_sync.held_log_enable", "u_config_sync.held_clear", "u_status_sync.held_*"]
reason = "configuration and status words, held stable from before their request toggle is sent until it is acknowledged"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "core and lane reset pins, asserted at any time and released through the two-flop reset synchronizer of their own domain; hresetn is released in step with hclk and timed as an AHB input"

# coverage
[[coverage.exclude]]
module = "xrc_x_sequencer"
text = ["default: begin"]
reason = "the state register takes only the seven codes of its case items, so no input reaches the default"

[[coverage.exclude]]
module = "xrc_misr"
text = ["count <= overflow_now ? 5'd16 : total;"]
reason = "mask selection leaves at most 16 unmasked X in a window, so no input makes the count pass 16"
