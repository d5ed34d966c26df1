design = "design.json"
# 100,000 placed cells: every tool gets four times its usual time-out
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.image_request", "u_regs.status_request", "u_regs.image_ack", "u_regs.image_valid", "u_regs.status_ack"]
reason = "levels of the two four-phase handshakes, each into a two-flop trk_sync on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_snoop_enable", "u_regs.hold_credit", "u_regs.hold_clear"]
reason = "control image held while the request is open, loaded into the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_free_entries", "u_regs.hold_free_write_slots", "u_regs.hold_free_read_slots", "u_regs.hold_busy_snoop_slots",
        "u_regs.hold_errors", "u_regs.hold_specrd_count", "u_regs.hold_drop_count"]
reason = "status snapshot held while the acknowledge is open, copied into the register domain when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously at its trk_reset_sync and releases through its two flops"

[[allow]]
what = "unread_input"
names = ["m2s_rwd_snptype", "m2s_birsp_ldid"]
reason = "the tracker takes no action on an RwD snoop type, and matches a BIRsp by its BITag alone"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32-bit words addressed by reg_addr[11:2], and no register has a writable bit above 23"

[[allow]]
what = "constant_output"
names = ["s2m_bisnp_bitag[4]", "s2m_bisnp_bitag[5]", "s2m_bisnp_bitag[6]", "s2m_bisnp_bitag[7]",
         "s2m_bisnp_bitag[8]", "s2m_bisnp_bitag[9]", "s2m_bisnp_bitag[10]", "s2m_bisnp_bitag[11]"]
reason = "BITag carries the 4-bit snoop slot number with its upper eight bits zero"

[[allow]]
what = "constant_output"
names = ["reg_rdata[29]", "reg_rdata[31]"]
reason = "no register in the map has a bit that reads 1 at these positions"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

[[retimed]]
registers = ["u_snoop.lookup_slot_q", "u_ingress.req_skid_count", "u_ingress.rwd_skid_count", "u_media.queue_count[1]"]
reason = "synthesis recodes the snoop lookup slot one-hot, with a binary copy for the ingress, since its fsm_encoding attribute stands on an alias of the output port that the flow's canonicalization removes; each skid count equals the other channel's input_ahead[1:0], and queue_count[1] equals queue_valid[1], in next state and reset, and opt_merge keeps one register of each pair"

[[coverage.exclude]]
module = "trk_snoop"
text = ["if (looked_up) begin"]
reason = "a slot enters SLOT_LOOKUP only at the edge at which dir_input_valid allocates it, and the same edge loads lookup_valid and lookup_slot with that slot, so the slot is always looked up in its one cycle in SLOT_LOOKUP and the arm that stays there is never taken"

[[coverage.exclude]]
module = "trk_snoop"
text = ["default: begin"]
reason = "slot_state_t has six codes in three bits, the state resets to SLOT_FREE and every arm loads one of the six, so codes 6 and 7 never occur"

[power]
workload = "test=workload"
