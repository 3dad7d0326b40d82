include = "signoff/tru.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tru/synth.v"
odb = "build/tru/final.odb"
gds = "build/tru/final.gds"

# hand-off views, committed by make views
[[rebuilt]]
committed = "views/tru.lef"
built = "build/tru/handoff/tru.lef"

[[rebuilt]]
committed = "views/tru_*.lib"
built = "build/tru/handoff/tru_*.lib"

[[rebuilt]]
committed = "views/tru_*.sdc"
built = "build/tru/handoff/tru_*.sdc"

# the size and SHA-256 of the GDS, both netlists and both parasitics files,
# which are not committed
[[rebuilt]]
committed = "views/manifest.txt"
built = "build/tru/handoff/manifest.txt"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "degraded"
sdc = ["constraints/degraded.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# scan shift at 100 MHz: every port, scan_in and scan_out included, gets 40% of the tclk period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# inputs that no register or datapath reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the registers give every access the same response, whatever its protection type"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 19, so those data bits and the strobe of byte 3 are not read"

[[allow]]
what = "unread_input"
names = ["tap_hdr[100]", "tap_hdr[101]", "tap_hdr[102]", "tap_hdr[103]", "tap_hdr[104]", "tap_hdr[105]", "tap_hdr[106]", "tap_hdr[107]", "tap_hdr[108]", "tap_hdr[109]", "tap_hdr[110]", "tap_hdr[111]", "tap_hdr[112]", "tap_hdr[113]", "tap_hdr[114]", "tap_hdr[115]", "tap_hdr[116]", "tap_hdr[117]", "tap_hdr[118]", "tap_hdr[119]", "tap_hdr[120]", "tap_hdr[121]", "tap_hdr[122]", "tap_hdr[123]", "tap_hdr[124]", "tap_hdr[125]", "tap_hdr[126]", "tap_hdr[127]", "tap_hdr[12]", "tap_hdr[13]", "tap_hdr[14]", "tap_hdr[15]", "tap_hdr[18]", "tap_hdr[20]", "tap_hdr[21]", "tap_hdr[22]", "tap_hdr[24]", "tap_hdr[44]", "tap_hdr[48]", "tap_hdr[49]", "tap_hdr[50]", "tap_hdr[51]", "tap_hdr[52]", "tap_hdr[53]", "tap_hdr[54]", "tap_hdr[55]", "tap_hdr[56]", "tap_hdr[57]", "tap_hdr[58]", "tap_hdr[59]", "tap_hdr[60]", "tap_hdr[61]", "tap_hdr[62]", "tap_hdr[63]", "tap_hdr[64]", "tap_hdr[65]", "tap_hdr[66]", "tap_hdr[67]", "tap_hdr[68]", "tap_hdr[69]", "tap_hdr[70]", "tap_hdr[71]", "tap_hdr[96]", "tap_hdr[97]", "tap_hdr[98]", "tap_hdr[99]"]
reason = "a completion is retired by its Fmt, Type, Length, Status, Byte Count, Requester ID and Tag alone; TD, EP, TC, the attributes, the Type bit that marks a locked completion, BCM, the Completer ID, the Lower Address with its reserved bit and the fourth dword are not read"

# outputs fixed in the RTL
[[allow]]
what = "constant_output"
names = ["apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "only the ID register drives read data above bit 19, and these bits of its value 5452_5501h are zero"

[[allow]]
what = "constant_output"
names = ["core_cpl_data[0]", "core_cpl_data[1]", "core_cpl_data[2]", "core_cpl_data[3]", "core_cpl_data[4]", "core_cpl_data[5]", "core_cpl_data[6]", "core_cpl_data[7]", "core_cpl_data[8]", "core_cpl_data[9]", "core_cpl_data[14]", "core_cpl_data[15]", "core_cpl_data[25]", "core_cpl_data[26]", "core_cpl_data[27]", "core_cpl_data[28]", "core_cpl_data[29]", "core_cpl_data[30]", "core_cpl_data[31]", "core_cpl_data[44]", "core_cpl_data[45]", "core_cpl_data[46]", "core_cpl_data[47]", "core_cpl_data[71]"]
reason = "every UR completion has the same Fmt, Length, TD, EP, Status and BCM, and the Type differs only in its locked bit, so these header bits and the reserved bit above the Lower Address are fixed"

[[allow]]
what = "constant_output"
names = ["core_cpl_data[96]", "core_cpl_data[97]", "core_cpl_data[98]", "core_cpl_data[99]", "core_cpl_data[100]", "core_cpl_data[101]", "core_cpl_data[102]", "core_cpl_data[103]", "core_cpl_data[104]", "core_cpl_data[105]", "core_cpl_data[106]", "core_cpl_data[107]", "core_cpl_data[108]", "core_cpl_data[109]", "core_cpl_data[110]", "core_cpl_data[111]", "core_cpl_data[112]", "core_cpl_data[113]", "core_cpl_data[114]", "core_cpl_data[115]", "core_cpl_data[116]", "core_cpl_data[117]", "core_cpl_data[118]", "core_cpl_data[119]", "core_cpl_data[120]", "core_cpl_data[121]", "core_cpl_data[122]", "core_cpl_data[123]", "core_cpl_data[124]", "core_cpl_data[125]", "core_cpl_data[126]", "core_cpl_data[127]"]
reason = "a UR completion has a three-dword header, so the fourth dword is zero"

# scan_out in the functional modes
[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
reason = "the last flop of each chain drives scan_out, which is read only in scan shift, when every flop runs on tclk"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_apb_n"]
reason = "each reset input meets only the first stages of its reset synchronizers, and rst_link_n also gates the link_tx valid, sop, eop and abort outputs, which is a path to ports and not to a register"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "rate select comes from the link state machine without a clock, and each clock that reads it has its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_contain.u_link_up_sync.sync_stage1"]
reason = "link_up is an lclk input, and it reaches the containment timer in cclk through this synchronizer alone"

# lclk switch
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.release_full", "u_clocks.degraded_ack"]
reason = "handshake between the two sides of the lclk switch, which does not rely on the phase of lclk_d"

[[crossing]]
scheme = "reset"
from = ["u_clocks.degraded_reset"]
reason = "the degraded side reports its synchronized link reset to the full side"

# resets seen in another domain
[[crossing]]
scheme = "reset"
from = ["u_clocks.u_core_reset_sync.q", "u_clocks.u_apb_reset_sync.q"]
reason = "the register copies, the tap FIFO and the hold buffer's ring counts see the reset of another domain through a synchronizer of their own"

[[crossing]]
scheme = "reset"
from = ["u_tap_fifo.write_hold_delay[0]"]
reason = "the tap FIFO's write side reports its hold for a reset to the read side"

# ring counts
[[crossing]]
scheme = "synchroniser"
from = ["u_hold_buffer.p_write_gray", "u_hold_buffer.np_write_gray"]
reason = "Gray write counts that move by at most one a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_hold_buffer.p_release_gray", "u_hold_buffer.np_release_gray"]
reason = "Gray release counts. The align moves them in one step, so the core side ignores them from align_req until align_ack falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_hold_buffer.fill_gray"]
reason = "Gray count of completed fills, which moves by at most one a cycle except at the align, where it moves while align_req is still high and the link side holds its copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.tlp_open"]
reason = "a registered level that is high while a TLP is partly sent, until the beat that ends it has been taken. It rises with the beat that starts the TLP, a cycle before the release count of the TLP's first line moves, so cclk never sees the rings empty in the middle of a TLP"

# ring clear handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_contain.stop_req", "u_egress.stopped", "u_contain.align_req", "u_hold_buffer.align_ack_link"]
reason = "level requests and acknowledges of the two four-phase handshakes of the ring clear"

# tap FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_fifo.write_gray", "u_tap_fifo.read_gray"]
reason = "Gray pointers of the tap FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_fifo.drop_gray"]
reason = "Gray count of dropped headers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_fifo.read_ack"]
reason = "the read side acknowledges a write side hold before the pointers return to zero"

[[crossing]]
scheme = "qualified"
from = ["u_tap_fifo.storage"]
to = ["u_tap_fifo.entry"]
reason = "an entry is read only once the synchronized write pointer shows it written"

# register handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_ack", "u_regs.split_link_request", "u_regs.split_link_ack", "u_regs.status_request", "u_regs.status_ack"]
reason = "level requests and acknowledges of the register copy, split copy and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.copy_enable", "u_regs.copy_split", "u_regs.copy_cont_time", "u_regs.copy_tick", "u_regs.copy_timeout", "u_regs.copy_completer_id", "u_regs.copy_release", "u_regs.copy_clear", "u_regs.copy_written"]
reason = "the copy is loaded only while config_request is low and taken in cclk in the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.split_link_hold"]
reason = "the split copy changes only when a copy starts, with split_link_request and its synchronized acknowledge both low, and is taken in lclk in the first cycle of the synchronized request. A core reset lowers the request without changing the copy, and no copy starts before that reset ends, at least 16 cycles later"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_snapshot", "u_regs.held_counts"]
reason = "the snapshot holds from status_request until its acknowledge has fallen and is taken in pclk in the first cycle of the synchronized request"

# own checks seen to fail
[[fault]]
name = "chain_ends_on_first_stage"
build = "FAULT_DB=build/tru/final.odb openroad -threads 4 -no_init -exit scripts/fault_chain_end.tcl"
command = "CHECK_DB=build/tru/final.odb openroad -threads 4 -no_init -exit scripts/check_floorplan.tcl"
says = "chain 15 ends on"
needs = ["build/tru/final.odb"]

# The SS model of the full mode is replaced by the FF one, which the timing
# model check must refuse at SS.
[[fault]]
name = "model_corner_swapped"
build = "cp build/tru/handoff/tru_full_ff.lib build/tru/handoff/tru_full_ss.lib"
command = "make check-model"
says = "FAIL model full SS: the model is characterized at 0.77 V"
needs = ["build/tru/final.odb", "build/tru/handoff/tru_ss.spef", "build/tru/handoff/tru_full_ss.lib", "build/tru/handoff/tru_full_ff.lib", "build/tru/handoff/tru_degraded_ss.lib", "build/tru/handoff/tru_degraded_ff.lib"]

# The fullest cclk leaf buffer of the final database becomes a delay cell,
# which puts about 250 ps on its 30 registers: the clock check on the
# extraction must find the cclk skew over its limit.
[[fault]]
name = "clock_leaf_delay_cell"
build = "PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 BUILD=build/tru FAULT_SOURCE=build/tru/final.odb FAULT_DB=build/tru/final.odb openroad -threads 4 -no_init -exit scripts/fault_clocks.tcl"
command = "PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 CHECK_DB=build/tru/final.odb CHECK_SPEF=build/tru/eco_hold.spef openroad -threads 4 -no_init -exit scripts/check_clocks.tcl"
says = "FAIL skew_cclk"
needs = ["build/tru/final.odb", "build/tru/eco_hold.spef"]

# Two cells in five of the final database are put on their SLVT twins: the
# clock check must find the SLVT share over 32%.
[[fault]]
name = "slvt_share_exceeded"
build = "PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 FAULT_SOURCE=build/tru/final.odb FAULT_DB=build/tru/final.odb openroad -threads 4 -no_init -exit scripts/fault_slvt.tcl"
command = "PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 CHECK_DB=build/tru/final.odb CHECK_SPEF=build/tru/eco_hold.spef openroad -threads 4 -no_init -exit scripts/check_clocks.tcl"
says = "FAIL slvt_share"
needs = ["build/tru/final.odb", "build/tru/eco_hold.spef"]

# In the final database the SI pin in the middle of chain 3 is moved onto
# chain 4, as a stitch that crossed chains would leave it: the scan shift
# simulation must find chain 3 alone broken.
[[fault]]
name = "scan_chains_crossed"
build = "PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 BUILD=build/tests/scan_fault VT_LIST='RVT LVT' SCAN_DB=build/tru/final.odb SCAN_OUT=build/tests/scan_fault BREAK_CHAIN=3 BREAK_DB=build/tru/final.odb openroad -threads 4 -no_init -exit tests/scan_shift/netlist.tcl"
command = "tests/scan_shift/run.sh build/tru/final.odb build/tests/scan_shift"
says = "FAIL chain 3: scan_out[3] differs"
needs = ["build/tru/final.odb"]

# The hold buffer's posted write count loses its reset, the fault of review
# row 24's time: the four-state power-up run must find outputs unknown after
# the reset sequence.
[[fault]]
name = "write_count_not_reset"
build = "sed -i \"s/^      p_write_count <= '0;$//\" rtl/tru_hold_buffer.sv && ! grep -q \"^      p_write_count <= '0;\" rtl/tru_hold_buffer.sv"
command = "tests/four_state/run.sh build/tests/four_state"
says = "FAIL apb_prdata unknown"

# The full-rate gate of the link clock switch no longer waits for the
# degraded side to stop: the lclk mux testbench must find a pulse under
# 500 ps at the mux output.
[[fault]]
name = "lclk_switch_without_handshake"
build = "sed -i 's/enable_full <= want_full & ~release_full & ~degraded_ack_full;/enable_full <= want_full \\& ~release_full;/' rtl/tru_clocks.sv && grep -q 'enable_full <= want_full & ~release_full;' rtl/tru_clocks.sv"
command = "bash tests/lclk_mux/run.sh"
says = "pulse of 50 ps at clk_link"
