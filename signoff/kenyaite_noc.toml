# kenyaite_noc sign-off, the top with four hardened noc_quad partitions
include = "signoff/kenyaite_noc.limits.toml"
design = "design.json"
# The timing audit searches the paths of each of the top's 7,035 ports
# alone, before and after the exceptions, at about 0.6 s a search on the
# flat layout, so each mode's audit takes two and a half to three hours,
# about six times the partition's 26 minutes for its 3,112 ports.
patience = 10

[vars]
quad_views = "build/noc_quad/views"

[files]
synth = "build/kenyaite_noc/1_synth.v"
odb = "build/kenyaite_noc/6_final.odb"
gds = "build/kenyaite_noc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kenyaite_noc.sdc", "constraints/kenyaite_noc_scan_idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kenyaite_noc_shift.sdc"]

[[macro]]
name = "noc_quad"
lef = "$quad_views/noc_quad.lef"
gds = "build/noc_quad/6_final.gds"
lib = { slow = "$quad_views/noc_quad_SS.lib", typical = "$quad_views/noc_quad_TT.lib", fast = "$quad_views/noc_quad_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, four chains in each partition, four on clk and one on reg_clk at the top, so the RTL only passes scan_in to scan_out"

# Response flit fields that the channels drive to zero
# Bits 134 to 138 of each channel's 140-bit response flit: the top tag bit
# and the port field. The list is written out by channel (c * 140 + 134 to
# c * 140 + 138).
[[allow]]
what = "unread_input"
names = [
  "hbm_rsp_flit[134]", "hbm_rsp_flit[135]", "hbm_rsp_flit[136]", "hbm_rsp_flit[137]", "hbm_rsp_flit[138]", "hbm_rsp_flit[274]", "hbm_rsp_flit[275]", "hbm_rsp_flit[276]",
  "hbm_rsp_flit[277]", "hbm_rsp_flit[278]", "hbm_rsp_flit[414]", "hbm_rsp_flit[415]", "hbm_rsp_flit[416]", "hbm_rsp_flit[417]", "hbm_rsp_flit[418]", "hbm_rsp_flit[554]",
  "hbm_rsp_flit[555]", "hbm_rsp_flit[556]", "hbm_rsp_flit[557]", "hbm_rsp_flit[558]", "hbm_rsp_flit[694]", "hbm_rsp_flit[695]", "hbm_rsp_flit[696]", "hbm_rsp_flit[697]",
  "hbm_rsp_flit[698]", "hbm_rsp_flit[834]", "hbm_rsp_flit[835]", "hbm_rsp_flit[836]", "hbm_rsp_flit[837]", "hbm_rsp_flit[838]", "hbm_rsp_flit[974]", "hbm_rsp_flit[975]",
  "hbm_rsp_flit[976]", "hbm_rsp_flit[977]", "hbm_rsp_flit[978]", "hbm_rsp_flit[1114]", "hbm_rsp_flit[1115]", "hbm_rsp_flit[1116]", "hbm_rsp_flit[1117]", "hbm_rsp_flit[1118]",
  "hbm_rsp_flit[1254]", "hbm_rsp_flit[1255]", "hbm_rsp_flit[1256]", "hbm_rsp_flit[1257]", "hbm_rsp_flit[1258]", "hbm_rsp_flit[1394]", "hbm_rsp_flit[1395]", "hbm_rsp_flit[1396]",
  "hbm_rsp_flit[1397]", "hbm_rsp_flit[1398]", "hbm_rsp_flit[1534]", "hbm_rsp_flit[1535]", "hbm_rsp_flit[1536]", "hbm_rsp_flit[1537]", "hbm_rsp_flit[1538]", "hbm_rsp_flit[1674]",
  "hbm_rsp_flit[1675]", "hbm_rsp_flit[1676]", "hbm_rsp_flit[1677]", "hbm_rsp_flit[1678]", "hbm_rsp_flit[1814]", "hbm_rsp_flit[1815]", "hbm_rsp_flit[1816]", "hbm_rsp_flit[1817]",
  "hbm_rsp_flit[1818]", "hbm_rsp_flit[1954]", "hbm_rsp_flit[1955]", "hbm_rsp_flit[1956]", "hbm_rsp_flit[1957]", "hbm_rsp_flit[1958]", "hbm_rsp_flit[2094]", "hbm_rsp_flit[2095]",
  "hbm_rsp_flit[2096]", "hbm_rsp_flit[2097]", "hbm_rsp_flit[2098]", "hbm_rsp_flit[2234]", "hbm_rsp_flit[2235]", "hbm_rsp_flit[2236]", "hbm_rsp_flit[2237]", "hbm_rsp_flit[2238]"
]
reason = "the channel returns the read's 5-bit landing slot in the low tag bits and drives zero in the top tag bit and the port field; the adapter takes the read's port and tag from the slot's entry"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["*request_offer_reg"]
reason = "the host's request, registered on reg_clk until reg_ack rises, enters a two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port_reset.stages[1]_reg"]
reason = "the register port's reset level enters a two-flop synchroniser on clk, which holds the acknowledge logic clear"

[[crossing]]
scheme = "synchroniser"
from = ["*access_done_reg"]
reason = "the acknowledge enters a two-flop synchroniser on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*reset_hold_reg", "*notice_reg"]
reason = "the network reset reaches reg_clk only as these two registered levels on clk, each through a two-flop synchroniser: one holds back reg_ack, the other asks the reg_clk side to mark the request it holds"

[[crossing]]
scheme = "synchroniser"
from = ["*notice_taken_reg"]
reason = "the reg_clk side's echo of the reset notice enters a two-flop synchroniser on clk"

[[crossing]]
scheme = "qualified"
from = ["*read_data*"]
reason = "the read data is held from the end of the access and loaded on reg_clk only as the synchronised acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["*held_write*", "*held_address*", "*held_wdata*", "*request_reset_reg"]
reason = "the write flag, address and data are held on reg_clk from the edge that registers the request, and the reset mark from the edge that takes the notice; clk loads them only when the synchronised request starts an access, which waits for the synchronised echo of the notice"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the network reset asserts asynchronously at reset_sync, which releases it on clk"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["*u_port_release_sync.u_stage0"]
reason = "the register port's reset pin enters a two-flop synchroniser on clk as data, so that the network-reset notice knows from when a request can be pending"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register port reset asserts asynchronously at its own reset_sync, which releases it on reg_clk"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_quad*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is 0, so no scan flop behind a partition's scan_in captures it; the chains shift only in shift mode, which times scan_in against clk, and the functional mode cuts its setup"

# Coverage
[[coverage.exclude]]
module = "noc_channel_adapter"
text = ["if (issue && !link_ready) begin"]
reason = "an adapter issues only with a channel credit and a request flit, and neither can reach it before link_ready, because the channels return no credit before cycle 16 and the requesters get no l2_req credit before CTRL.enable, which software sets after cycle 16"

[power]
workload = "test=workload,seed=1"
