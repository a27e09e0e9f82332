# tamarillo-spg sign-off configuration

include = "signoff/tamarillo_spg.limits.toml"
design = "design.json"
patience = 4

# The flow's results folder; another run's can be judged with -D results=FOLDER.
[vars]
results = "build/flow/results/asap7/tamarillo_spg/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties scan_out low"

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are 32-bit words, so the byte offset is ignored, and the slave grants every protection type"

[[allow]]
what = "unread_input"
names = ["ts_data[8]", "ts_data[9]", "ts_data[11]", "ts_data[12]", "ts_data[13]", "ts_data[14]", "ts_data[15]", "ts_data[47]", "ts_data[48]", "ts_data[49]", "ts_data[50]", "ts_data[51]", "ts_data[52]", "ts_data[53]", "ts_data[54]", "ts_data[55]", "ts_data[56]", "ts_data[57]", "ts_data[58]", "ts_data[59]", "ts_data[60]", "ts_data[61]", "ts_data[62]", "ts_data[63]"]
reason = "training reads only the ordered-set identifier, the loopback bit, symbols 6, 7 and 8, and bits 6:0 of symbol 9 of a TS word"

# Port registers off the mean clock arrival
[[timing.offset]]
name = ["u_clock_reset.u_tx_occ.occ_enable*", "u_clock_reset.occ_rx_enable*", "u_clock_reset.occ_axi_enable*"]
reason = "the tx, rx and AXI clock gate enable registers stand at the root of their trees on the free port clocks, because they must change while the gate is closed; they qualify phy_tx_valid, ts_ready and the AXI ready and valid outputs, whose paths are timed from that root latency in every mode"

# Crossings
[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
reason = "the tester reads scan_out only in shift, in which every chain shifts on scan_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "s_axi_aresetn", "tx_rst_n", "rx_rst_n"]
reason = "each asynchronous reset enters its domain through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_tx_reset_sync.q", "u_clock_reset.u_rx_reset_sync.q"]
reason = "the tx and rx domain resets enter the AXI domain only through two-flop synchronizers, where both are read as status and the tx reset also ends or refuses the accesses that wait for the tx side"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.write_gray", "u_lane_fifo.read_gray", "u_lane_fifo.read_binary", "u_ts_link_rx.write_gray", "u_ts_link_rx.read_gray"]
gated_by = ["u_lane_fifo.u_reset_handshake.a_side_reset", "u_lane_fifo.u_reset_handshake.b_side_reset", "u_ts_link_rx.u_reset_handshake.a_side_reset", "u_ts_link_rx.u_reset_handshake.b_side_reset"]
reason = "Gray-coded FIFO pointers, one synchronizer per bit, cleared by the FIFO's reset handshake; synthesis shares the top bit of the read pointer with its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.u_reset_handshake.*", "u_ts_link_rx.u_reset_handshake.*"]
reason = "requests and acknowledges of the reset handshake that resets each two-clock FIFO as a unit"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.tx_config_request", "u_reg_file.jitter_table_request", "u_jitter_sequencer.config_ack", "u_jitter_sequencer.table_ack", "u_jitter_sequencer.underrun", "u_jitter_sequencer.saturated", "u_jitter_sequencer.config_stale"]
reason = "four-phase request and acknowledge of the tx configuration and jitter table accesses, the tx status flags, and the level that asks for the tx configuration again after a tx reset"

[[crossing]]
scheme = "qualified"
from = ["u_ts_link_rx.storage"]
reason = "TS FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.tx_config_data", "u_reg_file.staging", "u_reg_file.jitter_table_row", "u_reg_file.jitter_table_write"]
reason = "held from the request until the acknowledge falls and, having no reset, through an AXI reset that withdraws the request; the tx domain takes them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_jitter_sequencer.table_rdata"]
reason = "held from the jitter table read until the request falls, and taken in the core domain only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["occ_domain", "occ_pulses"]
reason = "the tester sets the OCC controls before scan_en falls and holds them until the last capture pulse"


[power]
mode = "func"
workload = "test=workload"

# Mutation and coverage
[[mutants.keep]]
module = "crc_fec_matrix"
reason = "its constant CRC and FEC matrices, flattened into the mutated design, are 706 XOR cells of 224 bits that Verilator emits as one C++ function of about 102,000 lines, which the compiler had not finished after 40 minutes; the CRC and FEC bytes are still checked against the vectors in every flit run"
