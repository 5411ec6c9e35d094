#------------------------------------------------------------------------------
# kariba_dlr.common.toml : sign-off settings of release 1.1 and its ECOs
#------------------------------------------------------------------------------
#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

#------------------------------------------------------------------------------
# Scan, added after synthesis
#------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped at the floorplan and stitched after the first global placement"

#------------------------------------------------------------------------------
# Structure
#------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by htrans[1] alone, and treats NONSEQ and SEQ alike"

#------------------------------------------------------------------------------
# Clock-domain crossings
#------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_lane_rx.u_fifo.write_gray", "g_lane[*].u_lane_rx.u_fifo.read_gray",
          "g_lane[*].u_lane_rx.accepted_gray", "g_lane[*].u_lane_rx.filtered_gray",
          "g_lane[*].u_lane_rx.lost_gray", "g_lane[*].u_lane_rx.framing_gray"]
reason = "Gray-coded FIFO pointers and lane counts, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req", "u_regs.ack", "g_lane[*].u_lane_rst.stage2", "u_regs.map_toggle"]
reason = "four-phase request and acknowledge of the register crossing, each lane's reset state for STATUS, and the map write record that the hclk side compares after a core reset"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_lane_rx.u_fifo.storage"]
to     = ["g_lane[*].u_lane_rx.u_fifo.head_data"]
reason = "FIFO words, loaded only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "request fields, held from the request until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "response fields, held from the acknowledge until the synchronized request falls"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.held", "u_ahb.req_addr", "u_ahb.req_write"]
modes  = ["func"]
reason = "the held transfer flop is released by the hresetn pin itself, because it must take an address phase before the synchronized reset releases; its input is 0 at the release edge, since no master starts a transfer before it has seen hresetn high. The pin also closes the load of the held request's address and direction while it is low, so that a transfer taken in reset cannot change a request that the core half can still take: at the pin's fall the state that opens a transfer changes only later, through the reset synchronizer and the state register, and no request is outstanding in a state that takes an address phase; at its rise no transfer is present, for the reason above"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn", "u_core_rst.stage2"]
modes  = ["func"]
reason = "each reset asserts at once on its own domain's registers and reset synchronizers. hresetn reaches the core half of the register crossing through a synchronizer on core_clk, and the hclk state machine sees the core reset through core_alive, so no register samples the other domain's reset between its clock edges (make reset-crossing). The request flop, cleared at once by both resets, and the map write record, cleared by hresetn, are read only by themselves and by synchronizers. The layers' map port stages take map_req's fall on the core reset between edges, which make addr-margin times. Every domain releases through its own reset synchronizer, except the held transfer flop of the entry above"

#------------------------------------------------------------------------------
# Timing cases
#------------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets; the SDC holds every net to 0.75 ns"

#------------------------------------------------------------------------------
# Power
#------------------------------------------------------------------------------
# The met5 straps are fed at their ends on the block's edges. The two source
# lists are generated: flow/pdn.tcl writes them to build/layout/6_pdn.feeds,
# and they are copied here whenever the grid changes.
[power]
sources.VPWR = [["met5", 1.000, 1259.360], ["met5", 1.000, 1313.760], ["met5", 1.000, 1368.160], ["met5", 1.000, 1422.560], ["met5", 1.000, 1476.960], ["met5", 1.000, 1531.360], ["met5", 1.000, 1585.760], ["met5", 1.000, 1640.160], ["met5", 1.000, 1694.560], ["met5", 1.000, 1748.960], ["met5", 1.000, 1803.360], ["met5", 1.000, 1857.760], ["met5", 1.000, 1912.160], ["met5", 1.000, 1966.560], ["met5", 1.000, 2020.960], ["met5", 1.000, 2075.360], ["met5", 1.000, 2129.760], ["met5", 1.000, 2184.160], ["met5", 1.000, 2238.560], ["met5", 1.000, 2292.960], ["met5", 1.000, 2347.360], ["met5", 1.000, 2401.760], ["met5", 1115.800, 1041.760], ["met5", 1115.800, 1096.160], ["met5", 1115.800, 1150.560], ["met5", 1115.800, 116.960], ["met5", 1115.800, 1204.960], ["met5", 1115.800, 171.360], ["met5", 1115.800, 225.760], ["met5", 1115.800, 280.160], ["met5", 1115.800, 334.560], ["met5", 1115.800, 388.960], ["met5", 1115.800, 443.360], ["met5", 1115.800, 497.760], ["met5", 1115.800, 552.160], ["met5", 1115.800, 606.560], ["met5", 1115.800, 62.560], ["met5", 1115.800, 660.960], ["met5", 1115.800, 715.360], ["met5", 1115.800, 769.760], ["met5", 1115.800, 824.160], ["met5", 1115.800, 878.560], ["met5", 1115.800, 932.960], ["met5", 1115.800, 987.360], ["met5", 2781.540, 1041.760], ["met5", 2781.540, 1096.160], ["met5", 2781.540, 1150.560], ["met5", 2781.540, 116.960], ["met5", 2781.540, 1204.960], ["met5", 2781.540, 1259.360], ["met5", 2781.540, 1313.760], ["met5", 2781.540, 1368.160], ["met5", 2781.540, 1422.560], ["met5", 2781.540, 1476.960], ["met5", 2781.540, 1531.360], ["met5", 2781.540, 1585.760], ["met5", 2781.540, 1640.160], ["met5", 2781.540, 1694.560], ["met5", 2781.540, 171.360], ["met5", 2781.540, 1748.960], ["met5", 2781.540, 1803.360], ["met5", 2781.540, 1857.760], ["met5", 2781.540, 1912.160], ["met5", 2781.540, 1966.560], ["met5", 2781.540, 2020.960], ["met5", 2781.540, 2075.360], ["met5", 2781.540, 2129.760], ["met5", 2781.540, 2184.160], ["met5", 2781.540, 2238.560], ["met5", 2781.540, 225.760], ["met5", 2781.540, 2292.960], ["met5", 2781.540, 2347.360], ["met5", 2781.540, 2401.760], ["met5", 2781.540, 280.160], ["met5", 2781.540, 334.560], ["met5", 2781.540, 388.960], ["met5", 2781.540, 443.360], ["met5", 2781.540, 497.760], ["met5", 2781.540, 552.160], ["met5", 2781.540, 606.560], ["met5", 2781.540, 62.560], ["met5", 2781.540, 660.960], ["met5", 2781.540, 715.360], ["met5", 2781.540, 769.760], ["met5", 2781.540, 824.160], ["met5", 2781.540, 878.560], ["met5", 2781.540, 932.960], ["met5", 2781.540, 987.360]]
sources.VGND = [["met5", 1.000, 1286.560], ["met5", 1.000, 1340.960], ["met5", 1.000, 1395.360], ["met5", 1.000, 1449.760], ["met5", 1.000, 1504.160], ["met5", 1.000, 1558.560], ["met5", 1.000, 1612.960], ["met5", 1.000, 1667.360], ["met5", 1.000, 1721.760], ["met5", 1.000, 1776.160], ["met5", 1.000, 1830.560], ["met5", 1.000, 1884.960], ["met5", 1.000, 1939.360], ["met5", 1.000, 1993.760], ["met5", 1.000, 2048.160], ["met5", 1.000, 2102.560], ["met5", 1.000, 2156.960], ["met5", 1.000, 2211.360], ["met5", 1.000, 2265.760], ["met5", 1.000, 2320.160], ["met5", 1.000, 2374.560], ["met5", 1.000, 2428.960], ["met5", 1115.800, 1014.560], ["met5", 1115.800, 1068.960], ["met5", 1115.800, 1123.360], ["met5", 1115.800, 1177.760], ["met5", 1115.800, 1232.160], ["met5", 1115.800, 144.160], ["met5", 1115.800, 198.560], ["met5", 1115.800, 252.960], ["met5", 1115.800, 307.360], ["met5", 1115.800, 35.360], ["met5", 1115.800, 361.760], ["met5", 1115.800, 416.160], ["met5", 1115.800, 470.560], ["met5", 1115.800, 524.960], ["met5", 1115.800, 579.360], ["met5", 1115.800, 633.760], ["met5", 1115.800, 688.160], ["met5", 1115.800, 742.560], ["met5", 1115.800, 796.960], ["met5", 1115.800, 851.360], ["met5", 1115.800, 89.760], ["met5", 1115.800, 905.760], ["met5", 1115.800, 960.160], ["met5", 2781.540, 1014.560], ["met5", 2781.540, 1068.960], ["met5", 2781.540, 1123.360], ["met5", 2781.540, 1177.760], ["met5", 2781.540, 1232.160], ["met5", 2781.540, 1286.560], ["met5", 2781.540, 1340.960], ["met5", 2781.540, 1395.360], ["met5", 2781.540, 144.160], ["met5", 2781.540, 1449.760], ["met5", 2781.540, 1504.160], ["met5", 2781.540, 1558.560], ["met5", 2781.540, 1612.960], ["met5", 2781.540, 1667.360], ["met5", 2781.540, 1721.760], ["met5", 2781.540, 1776.160], ["met5", 2781.540, 1830.560], ["met5", 2781.540, 1884.960], ["met5", 2781.540, 1939.360], ["met5", 2781.540, 198.560], ["met5", 2781.540, 1993.760], ["met5", 2781.540, 2048.160], ["met5", 2781.540, 2102.560], ["met5", 2781.540, 2156.960], ["met5", 2781.540, 2211.360], ["met5", 2781.540, 2265.760], ["met5", 2781.540, 2320.160], ["met5", 2781.540, 2374.560], ["met5", 2781.540, 2428.960], ["met5", 2781.540, 252.960], ["met5", 2781.540, 307.360], ["met5", 2781.540, 35.360], ["met5", 2781.540, 361.760], ["met5", 2781.540, 416.160], ["met5", 2781.540, 470.560], ["met5", 2781.540, 524.960], ["met5", 2781.540, 579.360], ["met5", 2781.540, 633.760], ["met5", 2781.540, 688.160], ["met5", 2781.540, 742.560], ["met5", 2781.540, 796.960], ["met5", 2781.540, 851.360], ["met5", 2781.540, 89.760], ["met5", 2781.540, 905.760], ["met5", 2781.540, 960.160]]
