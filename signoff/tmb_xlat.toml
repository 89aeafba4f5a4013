include = ["signoff/tmb_xlat.limits.toml", "signoff/tmb_xlat.coverage.toml"]
patience = 6
design = "designs/tmb_xlat.json"

[files]
synth = "build/tmb_xlat/synth.v"
def = "build/tmb_xlat/final.def"
gds = "build/tmb_xlat/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmb_xlat.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmb_xlat.shift.sdc"]

# PORT BUDGETS
# The ATS ports run straight to the top's east pins: the chip's 500 ps outside and
# about 50 ps of top-level wire count as outside here.
[[timing.port]]
name = "ats_*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Every other port crosses in one cycle: 30% here, 40% on the top's wire and 30% on the far side.
[[timing.port]]
name = "*"
input_pct = [3.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# MACROS OF THE BENCH
# The partition holds no macro; the top's bench simulates the banks around it.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# CROSSINGS
# Names are the registers of the synthesized netlist. The ATS FIFOs are u_rx_fifo
# (clk_pcie to clk_core) and u_tx_fifo (clk_core to clk_pcie).
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, each bit into a tmb_sync of the reading side"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage", "u_tx_fifo.storage"]
reason = "FIFO words, written before the write pointer passes them and read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_reset_q", "pcie_reset_q"]
reason = "each side's reset, already synchronized by the top and taken into one flop here, a level of at least 16 cycles, into a tmb_sync of the other side for the reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_mask", "u_pcie.tag_mask"]
reason = "each side's mask of entries or tags in use, one tmb_sync a bit; the other side reads it only at the end of a reset, long after it last changed"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.core_acknowledge", "u_link.pcie_acknowledge"]
reason = "acknowledgements of the reset handshake, levels held until the other side's reset ends, into a tmb_sync of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["scale"]
reason = "the timeout scale, a register written once after reset, into a four-bit tmb_sync on clk_pcie that is taken only once two samples agree and no tag is in use"

# The messages on ats_rx_data end with the invalidation's span at bit 101 (Interface, Messages on
# ats_rx_data); bits 102 to 127 carry no field, and the translation partition leaves them unread.
[[allow]]
what = "unread_input"
names = ["ats_rx_data[102]", "ats_rx_data[103]", "ats_rx_data[104]", "ats_rx_data[105]", "ats_rx_data[106]", "ats_rx_data[107]", "ats_rx_data[108]", "ats_rx_data[109]", "ats_rx_data[110]", "ats_rx_data[111]", "ats_rx_data[112]", "ats_rx_data[113]", "ats_rx_data[114]", "ats_rx_data[115]", "ats_rx_data[116]", "ats_rx_data[117]", "ats_rx_data[118]", "ats_rx_data[119]", "ats_rx_data[120]", "ats_rx_data[121]", "ats_rx_data[122]", "ats_rx_data[123]", "ats_rx_data[124]", "ats_rx_data[125]", "ats_rx_data[126]", "ats_rx_data[127]"]
reason = "bits 102 to 127 of ats_rx_data carry no field of any received message"
