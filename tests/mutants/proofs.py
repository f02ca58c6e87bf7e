# Proofs of the lane's surviving mutants

# Cut modules, whose outputs both sides share and whose inputs are compared
LANE_PORT_CUT = ["ppk_pack", "ppk_unpack_locate", "ppk_unpack_deliver", "ppk_lane_regs"]

MERGE_CUT = ["ppk_pack", "ppk_ring_node", "ppk_reg_port", "ppk_lane_regs", "ppk_slot_ring", "ppk_header_walker",
             "ppk_sector_queue", "ppk_sram_256x128", "ppk_deliver_entry_fifo", "ppk_request_queue",
             "ppk_sector_checker"]

# Mutant 14 loads access_wdata when the access condition is low, and only access_wdata
WDATA_EDITS = [
    {"file": "ppk_reg_port.sv", "line": 53, "old": "access_wdata <= reg_wdata;",
     "new": "access_wdata <= access_wdata;"},
    {"file": "ppk_reg_port.sv", "line": 54, "old": "end",
     "new": "end else begin\n  access_wdata <= reg_wdata;\nend"},
]

# Each paired proof flattens "top" twice, as it stands (gold) and with the edits (gate), and
# compares the two in "harness". A job proof runs an sby file of its own, a case for each task.
PROOFS = [
    {
        "name": "reg_port_wdata",
        "mutant": "14: rtl/ppk_reg_port.sv:50, the access condition inverted for access_wdata alone",
        "top": "ppk_lane",
        "cut": LANE_PORT_CUT,
        "harness": "reg_port_wdata.sv",
        "harness_top": "reg_port_wdata_check",
        # Compare the write data only where the lane registers read it
        "rules": {
            "u_regs.access_wdata":
                "!gold(u_regs.access_valid) || gold(u_regs.access_wdata) == gate(u_regs.access_wdata)",
        },
        "edits": WDATA_EDITS,
        "negatives": [
            {
                "name": "drop_frame",
                "why": "mutant 100: the node drops the frames it should forward",
                "edits": [
                    {"file": "ppk_ring_node.sv", "line": 64,
                     "old": "assign drop_byte       = frame_start ? ((request_to_node && (state != IDLE)) || (state == SEND)) : drop_frame;",
                     "new": "assign drop_byte       = frame_start ? ((request_to_node && (state != IDLE)) || (state == SEND)) : !drop_frame;"},
                ],
            },
            {
                "name": "short_reset",
                "why": "mutant 14 again with core resets of 12 cycles, shorter than the interface allows",
                "defines": ["CORE_RESET_STEPS=36"],
            },
        ],
    },
    {
        "name": "lane_regs_wdata",
        "mutant": "14: the lane registers read access_wdata only with access_valid",
        "job": "lane_regs_wdata.sby",
        "tasks": {"proof": "PASS", "stray_in_access": "FAIL"},
    },
    {
        "name": "merge_source",
        "mutant": "17: rtl/ppk_slot_memory.sv:134, merge_source[0] cleared instead of held between merge reads",
        "top": "ppk_lane",
        "cut": MERGE_CUT,
        # Compare every register but the two that hold the read's slot
        "registers": True,
        "private": ["u_locate.u_slot_memory.merge_source", "u_locate.u_slot_memory.merge_late_source"],
        "ungate": True,
        "harness": "merge_source.sv",
        "harness_top": "merge_source_check",
        "edits": [
            {"file": "ppk_slot_memory.sv", "line": 134, "old": "merge_source <= mrd_slot;",
             "new": "merge_source <= mrd_slot;\nend else begin\n  merge_source[0] <= 1'b0;"},
        ],
        "negatives": [
            {
                "name": "read_select",
                "why": "merge_source[0] cleared on the read itself, so bank slots return local data",
                "edits": [
                    {"file": "ppk_slot_memory.sv", "line": 134, "old": "merge_source <= mrd_slot;",
                     "new": "merge_source <= {mrd_slot[1], 1'b0};"},
                ],
            },
        ],
    },
]
