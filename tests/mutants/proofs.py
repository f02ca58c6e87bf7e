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

DELIVER_CUT = ["ppk_deliver_entry_fifo", "ppk_request_queue"]

# Every input of the merge window, cut from the merge aligner's registers
WINDOW_INPUTS = [f"u_merge.u_window.{port}" for port in
                 ["valid", "word", "ends", "completes", "start_lane", "rotate", "payload_lanes", "crc_here", "tail",
                  "shared", "next_start", "next_closes", "next_bytes", "next_crc_start", "next_crc_here"]]


# Compare a register in full, but its data byte 12 (from bit low) only where shorter is false
def byte12_rule(register, width, low, shorter):
    high = low + 7
    return (f"gold({register})[{width - 1}:{high + 1}] == gate({register})[{width - 1}:{high + 1}] && "
            f"gold({register})[{low - 1}:0] == gate({register})[{low - 1}:0] && "
            f"(({shorter}) || gold({register})[{high}:{low}] == gate({register})[{high}:{low}])")


# Registers that hold a beat, with their width and the bits of data byte 12, last and the byte count
# A response needs no last, because a reset clears its byte count but not its data.
BEAT_REGISTERS = {
    **{f"u_merge.u_beats.g_slot[{slot}].stored": (166, 134, 32, 33) for slot in range(8)},
    **{f"u_checker.stage{stage}": (223, 183, 220, 215) for stage in range(1, 5)},
    "u_checker.port_response": (192, 160, None, 57),
    "u_checker.skid_response": (192, 160, None, 57),
}


def beat_shorter(register, last, count):
    short = f"gold({register})[{count + 4}:{count}] <= 5'd12"
    return short if last is None else f"gold({register})[{last}] && {short}"


# Byte 12 may differ in the accumulator until the rule says it was loaded, and in a last beat
# shorter than 13 bytes
LANE12_RULES = {
    "u_merge.u_window.accumulator": byte12_rule("u_merge.u_window.accumulator", 128, 96, "!lane12_loaded"),
    **{register: byte12_rule(register, width, low, beat_shorter(register, last, count))
       for register, (width, low, last, count) in BEAT_REGISTERS.items()},
    "bf_up_data": "(gold(bf_up_data) & valid_bytes(gold(bf_up_bytes))) == "
                  "(gate(bf_up_data) & valid_bytes(gold(bf_up_bytes)))",
}

# Compare each slot's header offset only while its word is marked last, which is when the pack
# buffer reads it
OFFSET_RULES = {
    f"u_aligner.slot_offset[{slot}]":
        f"!gold(u_aligner.slot_last)[{slot}] || "
        f"gold(u_aligner.slot_offset[{slot}]) == gate(u_aligner.slot_offset[{slot}])"
    for slot in range(3)
}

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
        "name": "window_lane12",
        "mutant": "101: rtl/ppk_deliver_window.sv:99, window_lanes[12] stuck at 1 as the accumulator's load condition",
        "top": "ppk_unpack_deliver",
        "cut": DELIVER_CUT,
        "free": WINDOW_INPUTS,
        "ungate": True,
        "formal": ["window_lane12.sv"],
        "harness": "window_lane12_pair.sv",
        "harness_top": "window_lane12_pair_check",
        # Compare every register, with byte 12 as LANE12_RULES allows
        "registers": True,
        "rules": LANE12_RULES,
        "induction": 2,
        "edits": [
            {"file": "ppk_deliver_window.sv", "line": 98, "old": "end else if (payload_lanes[lane]) begin",
             "new": "end else if (payload_lanes[lane] || (lane == 12)) begin"},
        ],
        "negatives": [
            {
                "name": "closing_lane",
                "why": "window_lanes[12] stuck at 1 where the closing beat picks its bytes",
                "edits": [
                    {"file": "ppk_deliver_window.sv", "line": 67,
                     "old": "assign closing_beat[8*lane +: 8] = payload_lanes[lane] ? rotated[8*lane +: 8]",
                     "new": "assign closing_beat[8*lane +: 8] = (payload_lanes[lane] || (lane == 12)) ? rotated[8*lane +: 8]"},
                ],
            },
            {
                "name": "no_rule",
                "why": "mutant 101 with the window driven outside the byte 12 rule",
                "defines": ["NO_RULE"],
            },
        ],
    },
    {
        "name": "merge_lane12",
        "mutant": "101: the merge aligner's full beats read accumulator byte 12 only after a load",
        "job": "merge_lane12.sby",
        "tasks": {"full_beats": "PASS", "any_read": "FAIL"},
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
    {
        "name": "pack_offset",
        "mutant": "98: rtl/ppk_pack_aligner.sv:277, the closing slot's offset port also written at a close",
        "top": "ppk_pack",
        "cut": ["ppk_pack_ingress", "ppk_sram_256x128"],
        "ungate": True,
        "memories": True,
        "formal": ["pack_chunk.sv"],
        "harness": "pack_offset_pair.sv",
        "harness_top": "pack_offset_pair_check",
        # Compare every register, with the slot offsets as OFFSET_RULES allows
        "registers": True,
        "rules": OFFSET_RULES,
        "induction": 2,
        "bmc_steps": 8,
        # The mutant turns on the closing slot's port at a close too, and that port wins when
        # both write one slot
        "edits": [
            {"file": "ppk_pack_aligner.sv", "line": 280, "old": "end else if (write && skip) begin",
             "new": "end\nif (close || (write && skip)) begin"},
        ],
        "negatives": [
            {
                "name": "close_slot",
                "why": "a close writes its offset into the slot after the one it marks last",
                "edits": [
                    {"file": "ppk_pack_aligner.sv", "line": 279, "old": "slot_offset[write_slot]    <= open_offset;",
                     "new": "slot_offset[slot_after]    <= open_offset;"},
                ],
            },
            {
                "name": "no_chunk_rule",
                "why": "mutant 98 with flush chunks that need not carry their pad header, on the comparisons alone",
                "defines": ["NO_CHUNK_RULE", "NO_SLOT_STATE"],
            },
        ],
    },
    {
        "name": "pack_chunk",
        "mutant": "98: the pack ingress gives every flush its pad header and no chunk more than 28 bytes",
        "job": "pack_chunk.sby",
        "tasks": {"proof": "PASS", "tight_bytes": "FAIL", "flush_alone": "FAIL"},
    },
]
