// Issue decision, AXI chunk grants and the issue record
//
// In every cycle we decide from registered state alone whether the queue
// head issues, and if it does not, whether a waiting AXI chunk moves. Every
// check is one bit of a scoreboard record, taken for all pairs of source
// delays at once, and the passing pair with the smallest delays wins. The
// decision is registered at the end of the cycle as the issue record.
module issue_ctl (
  input  logic        clk,
  input  logic        rst_n,

  // queue head
  input  logic        head_valid,
  input  logic [31:0] head_insn,
  input  logic [63:0] head_scalar,
  input  logic [31:0] follow_insn,
  output logic        pop,

  // broadcast stage 1
  output logic        bc_valid,
  output logic [2:0]  bc_unit,
  output logic [8:0]  bc_func,
  output logic [4:0]  bc_vd,
  output logic [4:0]  bc_vs1,
  output logic [4:0]  bc_vs2,
  output logic [1:0]  bc_delay1,
  output logic [1:0]  bc_delay2,
  output logic [2:0]  bc_chunk,
  output logic [7:0]  bc_scalar,

  // window
  input  logic        window_load_block,
  output logic        window_load_start,
  output logic [5:0]  window_load_row,
  output logic [6:0]  window_load_offset,

  // SAD reduction and FENCE
  input  logic        sad_busy,
  output logic        sad_start,
  output logic        sad_to_stream,
  output logic [63:0] sad_tag,
  output logic [1:0]  sad_delay,
  output logic        fence_start,
  output logic [63:0] fence_tag,
  input  logic        host_credit_return,
  input  logic        res_credit_return,

  // AXI master
  output logic        axi_cmd_valid,
  output logic        axi_cmd_store,
  output logic [4:0]  axi_cmd_reg,
  output logic [39:0] axi_cmd_addr,
  input  logic        axi_cmd_done,
  input  logic        axi_load_request,
  input  logic [4:0]  axi_load_reg,
  input  logic [2:0]  axi_load_chunk,
  output logic        axi_load_grant,
  input  logic        axi_store_request,
  input  logic [4:0]  axi_store_reg,
  input  logic [2:0]  axi_store_chunk,
  output logic        axi_store_grant,

  // configuration registers
  output logic        issued_pulse
);

  import vdsp_pkg::*;

  // offsets that the package does not name
  localparam int SAD_DONE_OFFSET = SAD_PIN_OFFSET + CHUNKS + 2;
  localparam int CHUNK_WRITE_OFFSET = LOAD_PIN_OFFSET + 1;
  localparam int CHUNK_READ_OFFSET = READ_OFFSET;
  localparam int LAST_CHUNK = CHUNKS - 1;

  // record lengths, set by the latest event that each one can hold
  // The drain count reaches SAD_DONE_OFFSET + MAX_READ_DELAY, 22 cycles.
  localparam int PRODUCER_SPAN = WRITE_OFFSET_SHUFFLE + MAX_READ_DELAY;
  localparam int READ_SPAN = READ_OFFSET + MAX_READ_DELAY + LAST_CHUNK;
  localparam int WRITE_SPAN = WRITE_OFFSET_SHUFFLE + MAX_READ_DELAY + LAST_CHUNK;
  localparam int UNIT_SPAN = READ_OFFSET + MAX_READ_DELAY + LAST_CHUNK;
  localparam int READOUT_SPAN = READ_OFFSET + LAST_CHUNK;
  localparam int LOAD_PORT_SPAN = LOAD_PIN_OFFSET + LAST_CHUNK;
  localparam int DRAIN_BITS = 5;

  localparam logic [3:0] CREDITS = 4'd8;
  localparam logic [2:0] AXI_COMMANDS = 3'd4;

  // units with source streams in the scoreboard
  localparam int SU_ALU = 0;
  localparam int SU_MAC = 1;
  localparam int SU_SAD = 2;
  localparam int SU_SHUFFLE = 3;

  // Thermometer of a claim that frees its resource at the given offset.
  function automatic logic [31:0] free_from(input int offset);
    logic [31:0] mask;
    for (int k = 0; k < 32; k++) begin
      mask[k] = k >= offset;
    end
    return mask;
  endfunction

  // Producer record bit, free for good past the record's span.
  function automatic logic producer_free(input logic [PRODUCER_SPAN-1:0] record, input int offset);
    if (offset >= PRODUCER_SPAN) begin
      return 1'b1;
    end
    return record[offset];
  endfunction

  // Mask bit of a thermometer claim that frees at offset + m, from the
  // cumulative choice of m.
  function automatic logic upto_at(input logic [3:0] upto, input int index);
    if (index < 0) begin
      return 1'b0;
    end
    if (index > MAX_READ_DELAY) begin
      return 1'b1;
    end
    return upto[index];
  endfunction

  // scoreboard state
  logic [REGS:0][PRODUCER_SPAN-1:0] producer_q;
  logic [REGS-1:0]                  lock_q;
  logic [3:0][READ_SPAN-1:0]        read_slot_q;
  logic [3:0][WRITE_SPAN-1:0]       write_slot_q;
  logic [3:0][UNIT_SPAN-1:0]     unit_q;
  logic [READOUT_SPAN-1:0]          readout_q;
  logic [LOAD_PORT_SPAN-1:0]        load_port_q;
  logic [DRAIN_BITS-1:0]            drain_q;

  logic                             producer_write;
  logic [5:0]                       producer_reg;
  logic [PRODUCER_SPAN-1:0]         producer_mask;
  logic [REGS-1:0]                  lock_set;
  logic [REGS-1:0]                  lock_clear;
  logic [3:0][READ_SPAN-1:0]        read_mask;
  logic [3:0][WRITE_SPAN-1:0]       write_mask;
  logic [3:0][UNIT_SPAN-1:0]     unit_mask;
  logic [READOUT_SPAN-1:0]          readout_mask;
  logic [LOAD_PORT_SPAN-1:0]        load_port_mask;
  logic                             drain_take;
  logic [DRAIN_BITS-1:0]            drain_offset;

  // other registered state
  logic [3:0] host_credit_q;
  logic [3:0] res_credit_q;
  logic       host_credit_ok_q;
  logic       res_credit_ok_q;
  logic [2:0] command_count_q;
  logic [2:0] load_count_q;
  logic [2:0] store_count_q;
  logic [4:0] load_wait_q;
  logic [4:0] store_wait_q;
  logic       load_grant_q;
  logic       store_grant_q;

  // head fields
  logic [4:0]  vd;
  logic [4:0]  vs1;
  logic [4:0]  vs2;
  logic [6:0]  func;

  assign vd = head_insn[VD_LSB+4:VD_LSB];
  assign vs1 = head_insn[VS1_LSB+4:VS1_LSB];
  assign vs2 = head_insn[VS2_LSB+4:VS2_LSB];
  assign func = head_insn[6:0];

  // Decoded head. Besides the class of the instruction it holds the slot
  // frames of its streams for every delay and the delay pairs that its
  // sources allow, as one-hot and mask bits.
  typedef struct packed {
    logic            known;
    logic            alu;
    logic            mac;
    logic            readout;
    logic            sad;
    logic            shuffle;
    logic            slide;
    logic            window;
    logic            load;
    logic            store;
    logic            fence;
    logic            scalar_form;
    logic            reads1;
    logic            reads2;
    logic            same_source;
    logic            writes_bank;
    logic            writes_acc;
    logic            write_late;
    logic            lane_op;
    logic [2:0]      unit;
    logic [4:0]      lock_reg;
    logic [15:0]     pairs;
    logic [3:0][3:0] read_hit1;
    logic [3:0][3:0] read_hit2;
    logic [3:0][3:0] write_hit;
  } decode_t;

  function automatic decode_t decode(input logic [31:0] insn);
    decode_t    result;
    logic [4:0] op;
    logic [4:0] rd;
    logic [4:0] rs1;
    logic [4:0] rs2;

    op = insn[OPCODE_MSB:OPCODE_LSB];
    rd = insn[VD_LSB+4:VD_LSB];
    rs1 = insn[VS1_LSB+4:VS1_LSB];
    rs2 = insn[VS2_LSB+4:VS2_LSB];

    // class
    result.alu = op == OP_ALU_VV || op == OP_ALU_VS;
    result.mac = op == OP_MAC_VV || op == OP_MAC_VS;
    result.readout = op == OP_READOUT;
    result.sad = op == OP_SAD;
    result.shuffle = op == OP_SHUFFLE || op == OP_SLIDE;
    result.slide = op == OP_SLIDE;
    result.window = op == OP_WINDOW_LOAD;
    result.load = op == OP_LOAD;
    result.store = op == OP_STORE;
    result.fence = op == OP_FENCE;
    result.known = result.alu || result.mac || result.readout || result.sad || result.shuffle
                   || result.window || result.load || result.store || result.fence;
    result.scalar_form = op == OP_ALU_VS || op == OP_MAC_VS;
    result.reads1 = result.alu || result.mac || result.sad || result.shuffle;
    result.reads2 = op == OP_ALU_VV || op == OP_MAC_VV || result.sad || op == OP_SHUFFLE;
    result.same_source = rs1 == rs2;
    result.writes_bank = result.alu || result.readout || result.shuffle || result.window;
    result.writes_acc = result.mac;
    result.write_late = result.shuffle;
    result.lane_op = result.alu || result.mac || result.readout || result.sad || result.shuffle
                     || result.window;
    result.lock_reg = result.load ? rd : rs1;

    // lane unit code
    result.unit = UNIT_ALU;
    if (result.mac) begin
      result.unit = UNIT_MAC;
    end else if (result.readout) begin
      result.unit = UNIT_READOUT;
    end else if (result.sad) begin
      result.unit = UNIT_SAD;
    end else if (result.shuffle) begin
      result.unit = UNIT_SHUFFLE;
    end else if (result.window) begin
      result.unit = UNIT_WINDOW_LOAD;
    end

    // Delay pairs, index 4*d1 + d2. Two sources must sit in different
    // slots, and one register read for both sources is read once with equal
    // delays. Instructions without bank sources take only the pair (0, 0).
    for (int d1 = 0; d1 <= MAX_READ_DELAY; d1++) begin
      for (int d2 = 0; d2 <= MAX_READ_DELAY; d2++) begin
        if (result.reads2) begin
          result.pairs[4*d1+d2] = result.same_source ? d1 == d2 : 2'(rs1 - 5'(d1)) != 2'(rs2 - 5'(d2));
        end else if (result.reads1) begin
          result.pairs[4*d1+d2] = d2 == 0;
        end else begin
          result.pairs[4*d1+d2] = d1 == 0 && d2 == 0;
        end
      end
    end

    // A source read at offset 4+d lies in read frame (vs - d) mod 4, and a
    // bank write stream that starts at offset w in write frame (vd - w) mod 4.
    for (int j = 0; j < 4; j++) begin
      for (int d = 0; d <= MAX_READ_DELAY; d++) begin
        result.read_hit1[j][d] = result.reads1 && 2'(rs1 - 5'(d)) == 2'(j);
        result.read_hit2[j][d] = result.reads2 && 2'(rs2 - 5'(d)) == 2'(j);
        result.write_hit[j][d] = result.writes_bank
                                 && 2'(rd - 5'(result.write_late ? WRITE_OFFSET_SHUFFLE + d
                                                                 : WRITE_OFFSET_ALU + d)) == 2'(j);
      end
    end
    return result;
  endfunction

  decode_t head_q;

  logic is_alu;
  logic is_mac;
  logic is_readout;
  logic is_sad;
  logic is_shuffle;
  logic is_slide;
  logic is_window;
  logic is_load;
  logic is_store;
  logic is_fence;
  logic is_known;
  logic scalar_form;
  logic reads1;
  logic reads2;
  logic same_source;
  logic writes_bank;
  logic writes_acc;
  logic write_late;
  logic lane_op;
  logic sad_to_res;
  logic [2:0] head_unit;
  logic [4:0] lock_head_reg;
  logic [15:0] pair_allowed;
  logic [3:0][3:0] read_hit1;
  logic [3:0][3:0] read_hit2;
  logic [3:0][3:0] write_hit;

  assign is_alu = head_q.alu;
  assign is_mac = head_q.mac;
  assign is_readout = head_q.readout;
  assign is_sad = head_q.sad;
  assign is_shuffle = head_q.shuffle;
  assign is_slide = head_q.slide;
  assign is_window = head_q.window;
  assign is_load = head_q.load;
  assign is_store = head_q.store;
  assign is_fence = head_q.fence;
  assign is_known = head_q.known;
  assign scalar_form = head_q.scalar_form;
  assign reads1 = head_q.reads1;
  assign reads2 = head_q.reads2;
  assign same_source = head_q.same_source;
  assign writes_bank = head_q.writes_bank;
  assign writes_acc = head_q.writes_acc;
  assign write_late = head_q.write_late;
  assign lane_op = head_q.lane_op;
  assign head_unit = head_q.unit;
  assign lock_head_reg = head_q.lock_reg;
  assign pair_allowed = head_q.pairs;
  assign read_hit1 = head_q.read_hit1;
  assign read_hit2 = head_q.read_hit2;
  assign write_hit = head_q.write_hit;
  assign sad_to_res = func[0];

  // records of the head's registers
  // These are registered copies of the scoreboard's records for vs1, vs2
  // and vd of the head, so the decision needs no register multiplexer. They
  // are prepared from the queue's next instruction along with the
  // scoreboard's own update, and checked against the scoreboard below.
  logic [PRODUCER_SPAN-1:0] source1_record;
  logic [PRODUCER_SPAN-1:0] source2_record;
  logic [PRODUCER_SPAN-1:0] dest_record;
  logic [PRODUCER_SPAN-1:0] acc_record;
  logic                     source1_lock;
  logic                     source2_lock;
  logic                     dest_lock;

  assign acc_record = producer_q[REGS];

  // source checks for each read delay
  logic [3:0] source1_ok;
  logic [3:0] source2_ok;

  always_comb begin
    for (int d = 0; d <= MAX_READ_DELAY; d++) begin
      logic slot1_free;
      logic slot2_free;
      slot1_free = 1'b0;
      slot2_free = 1'b0;
      for (int j = 0; j < 4; j++) begin
        slot1_free |= read_hit1[j][d] && read_slot_q[j][READ_OFFSET + d];
        slot2_free |= read_hit2[j][d] && read_slot_q[j][READ_OFFSET + d];
      end
      source1_ok[d] = !reads1
                      || (producer_free(source1_record, READ_OFFSET + d) && !source1_lock && slot1_free);
      source2_ok[d] = !reads2
                      || (producer_free(source2_record, READ_OFFSET + d) && !source2_lock && slot2_free);
    end
  end

  // destination checks for each larger delay m
  logic [3:0] dest_ok;

  always_comb begin
    for (int m = 0; m <= MAX_READ_DELAY; m++) begin
      logic slot_free;
      logic early_ok;
      logic late_ok;
      slot_free = 1'b0;
      for (int j = 0; j < 4; j++) begin
        slot_free |= write_hit[j][m] && (write_late ? write_slot_q[j][WRITE_OFFSET_SHUFFLE + m]
                                                    : write_slot_q[j][WRITE_OFFSET_ALU + m]);
      end
      early_ok = producer_free(dest_record, WRITE_OFFSET_ALU + m);
      late_ok = producer_free(dest_record, WRITE_OFFSET_SHUFFLE + m);
      dest_ok[m] = (!writes_bank || (!dest_lock && slot_free && (write_late ? late_ok : early_ok)))
                   && (!writes_acc || producer_free(acc_record, WRITE_OFFSET_MAC + m));
    end
  end

  // Unit checks for each delay f of the earlier source. A unit's source
  // streams may not overlap those of the instruction before it, because the
  // lanes keep one read stream of each source for each unit, and this also
  // keeps the compute cycles apart.
  logic [3:0] unit_ok;

  always_comb begin
    for (int f = 0; f <= MAX_READ_DELAY; f++) begin
      unit_ok[f] = (!is_alu || unit_q[SU_ALU][READ_OFFSET + f])
                   && (!is_mac || unit_q[SU_MAC][READ_OFFSET + f])
                   && (!is_sad || unit_q[SU_SAD][READ_OFFSET + f])
                   && (!is_shuffle || unit_q[SU_SHUFFLE][READ_OFFSET + f])
                   && (!is_readout || readout_q[READ_OFFSET])
                   && (!is_window || load_port_q[LOAD_PIN_OFFSET]);
    end
  end

  // candidates, index 4*d1 + d2
  logic [15:0] candidate;

  always_comb begin
    for (int d1 = 0; d1 <= MAX_READ_DELAY; d1++) begin
      for (int d2 = 0; d2 <= MAX_READ_DELAY; d2++) begin
        logic [1:0] m;
        logic [1:0] f;
        m = (d1 > d2) ? 2'(d1) : 2'(d2);
        f = (reads2 && d2 < d1) ? 2'(d2) : 2'(d1);
        candidate[4*d1+d2] = pair_allowed[4*d1+d2] && source1_ok[d1] && source2_ok[d2]
                             && dest_ok[m] && unit_ok[f];
      end
    end
  end

  // Pick the passing pair with the smallest m, then the smallest delays.
  // The choice is kept one-hot, so that the claims below select precomputed
  // masks instead of adding delays to slot indexes.
  logic [3:0]  max_any;
  logic [3:0]  max_hot;
  logic [15:0] pair_hot;
  logic [3:0]  delay1_hot;
  logic [3:0]  delay2_hot;
  logic [1:0]  delay1;
  logic [1:0]  delay2;
  logic [1:0]  delay_max;

  always_comb begin
    for (int m = 0; m <= MAX_READ_DELAY; m++) begin
      max_any[m] = 1'b0;
      for (int p = 0; p < 16; p++) begin
        if ((p / 4 == m && p % 4 <= m) || (p % 4 == m && p / 4 <= m)) begin
          max_any[m] |= candidate[p];
        end
      end
    end
    for (int m = 0; m <= MAX_READ_DELAY; m++) begin
      max_hot[m] = max_any[m];
      for (int n = 0; n < m; n++) begin
        max_hot[m] &= !max_any[n];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [1:0] m;
      m = (p / 4 > p % 4) ? 2'(p / 4) : 2'(p % 4);
      pair_hot[p] = candidate[p] && max_hot[m];
      for (int q = 0; q < p; q++) begin
        if ((q / 4 > q % 4 ? q / 4 : q % 4) == int'(m)) begin
          pair_hot[p] &= !candidate[q];
        end
      end
    end
    for (int d = 0; d <= MAX_READ_DELAY; d++) begin
      delay1_hot[d] = |pair_hot[4*d +: 4];
      delay2_hot[d] = pair_hot[d] || pair_hot[4+d] || pair_hot[8+d] || pair_hot[12+d];
    end
  end

  // Cumulative choice. Bit t is set when the chosen m is t or less, which
  // is the OR of all passing pairs up to t and needs no priority chain. The
  // thermometer claims below are built from it.
  logic [3:0] max_upto;

  always_comb begin
    for (int t = 0; t <= MAX_READ_DELAY; t++) begin
      max_upto[t] = 1'b0;
      for (int m = 0; m <= t; m++) begin
        max_upto[t] |= max_any[m];
      end
    end
  end

  assign delay1 = {delay1_hot[3] || delay1_hot[2], delay1_hot[3] || delay1_hot[1]};
  assign delay2 = {delay2_hot[3] || delay2_hot[2], delay2_hot[3] || delay2_hot[1]};
  assign delay_max = {max_hot[3] || max_hot[2], max_hot[3] || max_hot[1]};

  // checks outside the streams
  logic load_starved;
  logic store_starved;
  logic command_room;
  logic machine_empty;
  logic class_ok;
  logic starve_hold;
  logic head_ok;

  assign load_starved = load_wait_q == 5'(AXI_WAIT_LIMIT);
  assign store_starved = store_wait_q == 5'(AXI_WAIT_LIMIT);
  assign command_room = command_count_q != AXI_COMMANDS;
  assign machine_empty = drain_q == '0 && command_count_q == 3'd0 && !sad_busy;

  always_comb begin
    class_ok = 1'b1;
    if (is_readout) begin
      class_ok = producer_free(acc_record, READ_OFFSET);
    end
    if (is_sad) begin
      class_ok = sad_to_res ? res_credit_ok_q : host_credit_ok_q;
    end
    if (is_fence) begin
      class_ok = host_credit_ok_q && machine_empty;
    end
    if (is_window) begin
      class_ok = !window_load_block;
    end
    // The first chunk of a LOAD or STORE can move in the cycle after issue.
    if (is_load) begin
      class_ok = command_room && !dest_lock && producer_free(dest_record, CHUNK_WRITE_OFFSET + 1);
    end
    if (is_store) begin
      class_ok = command_room && !source1_lock && producer_free(source1_record, CHUNK_READ_OFFSET + 1);
    end
  end

  // A chunk that has waited AXI_WAIT_LIMIT cycles keeps new bank writes and
  // window loads (load) or new bank reads (store) from issuing until it
  // moves. Otherwise steady compute streams can hold every slot forever.
  assign starve_hold = (load_starved && writes_bank) || (store_starved && reads1);

  assign head_ok = head_valid && is_known && (|candidate) && class_ok && !starve_hold;

  // AXI chunk moves
  // A load chunk writes bank (reg + chunk) mod 4 at G+7, which is write
  // frame (reg + chunk + 1) mod 4, and uses the load port at G+6. A store
  // chunk reads its bank at G+4, which is read frame (reg + chunk) mod 4.
  logic [1:0] load_frame;
  logic [1:0] store_frame;
  logic       load_ok;
  logic       store_ok;
  logic       chunk_first;
  logic       issue;
  logic       load_grant_idle;
  logic       store_grant_idle;
  logic       load_grant;
  logic       store_grant;

  logic       load_last;
  logic       store_last;

  assign load_last = load_count_q == 3'(LAST_CHUNK);
  assign store_last = store_count_q == 3'(LAST_CHUNK);
  assign load_frame = axi_load_reg[1:0] + axi_load_chunk[1:0] + 2'd1;
  assign store_frame = axi_store_reg[1:0] + axi_store_chunk[1:0];

  // The master updates its request in the cycle after a grant, so a
  // direction is never granted twice in a row.
  assign load_ok = axi_load_request && !load_grant_q
                   && write_slot_q[load_frame][CHUNK_WRITE_OFFSET]
                   && load_port_q[LOAD_PIN_OFFSET];
  assign store_ok = axi_store_request && !store_grant_q
                    && read_slot_q[store_frame][CHUNK_READ_OFFSET];

  assign chunk_first = (load_starved && load_ok) || (store_starved && store_ok);
  assign issue = head_ok && !chunk_first;
  assign load_grant_idle = load_ok && (load_starved || !(store_starved && store_ok));
  assign store_grant_idle = store_ok && !load_grant_idle;
  assign load_grant = load_grant_idle && !issue;
  assign store_grant = store_grant_idle && !issue;
  assign pop = head_valid && (issue || !is_known);

  // scoreboard claims
  // The slot frames come one-hot from the decoded head for every delay, so
  // the late choice and the issue only select among precomputed masks.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_mask[j] = '1;
      write_mask[j] = '1;
      for (int d = 0; d <= MAX_READ_DELAY; d++) begin
        if (issue && delay1_hot[d] && read_hit1[j][d]) begin
          read_mask[j] &= READ_SPAN'(free_from(READ_OFFSET + d + LAST_CHUNK));
        end
        if (issue && delay2_hot[d] && read_hit2[j][d]) begin
          read_mask[j] &= READ_SPAN'(free_from(READ_OFFSET + d + LAST_CHUNK));
        end
        if (issue && max_hot[d] && write_hit[j][d]) begin
          write_mask[j] &= write_late ? WRITE_SPAN'(free_from(WRITE_OFFSET_SHUFFLE + d + LAST_CHUNK))
                                      : WRITE_SPAN'(free_from(WRITE_OFFSET_ALU + d + LAST_CHUNK));
        end
      end
      if (store_grant && store_frame == 2'(j)) begin
        read_mask[j] &= READ_SPAN'(free_from(CHUNK_READ_OFFSET));
      end
      if (load_grant && load_frame == 2'(j)) begin
        write_mask[j] &= WRITE_SPAN'(free_from(CHUNK_WRITE_OFFSET));
      end
    end
  end

  // producer record of the destination, the accumulator array for MAC
  assign producer_write = issue && (writes_bank || writes_acc);
  assign producer_reg = writes_acc ? 6'(REGS) : {1'b0, vd};

  always_comb begin
    for (int k = 0; k < PRODUCER_SPAN; k++) begin
      producer_mask[k] = upto_at(max_upto, k - (write_late ? WRITE_OFFSET_SHUFFLE : WRITE_OFFSET_ALU));
    end
  end

  // AXI locks, taken at issue and cleared with the eighth chunk
  always_comb begin
    for (int r = 0; r < REGS; r++) begin
      lock_set[r] = issue && (is_load || is_store) && lock_head_reg == 5'(r);
      lock_clear[r] = (load_grant && load_last && axi_load_reg == 5'(r))
                      || (store_grant && store_last && axi_store_reg == 5'(r));
    end
  end

  // units
  logic [3:0] stream_unit;

  assign stream_unit[SU_ALU] = is_alu;
  assign stream_unit[SU_MAC] = is_mac;
  assign stream_unit[SU_SAD] = is_sad;
  assign stream_unit[SU_SHUFFLE] = is_shuffle;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int k = 0; k < UNIT_SPAN; k++) begin
        unit_mask[u][k] = !(issue && stream_unit[u]) || upto_at(max_upto, k - READ_OFFSET - LAST_CHUNK);
      end
    end
  end

  assign readout_mask = (issue && is_readout) ? READOUT_SPAN'(free_from(READ_OFFSET + LAST_CHUNK)) : '1;

  always_comb begin
    load_port_mask = '1;
    if (issue && is_window) begin
      load_port_mask = LOAD_PORT_SPAN'(free_from(LOAD_PIN_OFFSET + LAST_CHUNK));
    end
    if (load_grant) begin
      load_port_mask = LOAD_PORT_SPAN'(free_from(LOAD_PIN_OFFSET));
    end
  end

  // The drain count runs to the last bank write or SAD result of everything
  // issued, which is what FENCE waits for.
  logic [3:0][DRAIN_BITS-1:0] drain_by_delay;

  always_comb begin
    for (int m = 0; m <= MAX_READ_DELAY; m++) begin
      drain_by_delay[m] = DRAIN_BITS'(WRITE_OFFSET_ALU + LAST_CHUNK + m);
      if (is_sad) begin
        drain_by_delay[m] = DRAIN_BITS'(SAD_DONE_OFFSET + m);
      end
      if (write_late) begin
        drain_by_delay[m] = DRAIN_BITS'(WRITE_OFFSET_SHUFFLE + LAST_CHUNK + m);
      end
    end
  end

  // The count takes a claim's offset only where it passes what is left, and
  // each possible offset is compared before the choice is known.
  logic [DRAIN_BITS-1:0] drain_left;
  logic [3:0]            drain_beyond;
  logic                  drain_beyond_load;
  logic                  drain_beyond_store;
  logic                  drain_unit;

  assign drain_left = (drain_q == '0) ? '0 : drain_q - 1'b1;
  assign drain_beyond_load = DRAIN_BITS'(CHUNK_WRITE_OFFSET) > drain_left;
  assign drain_beyond_store = DRAIN_BITS'(CHUNK_READ_OFFSET) > drain_left;
  assign drain_unit = writes_bank || writes_acc || is_sad;

  always_comb begin
    for (int m = 0; m <= MAX_READ_DELAY; m++) begin
      drain_beyond[m] = drain_by_delay[m] > drain_left;
    end
  end

  assign drain_take = (issue && drain_unit && (|(max_hot & drain_beyond)))
                      || (load_grant && drain_beyond_load) || (store_grant && drain_beyond_store);

  always_comb begin
    drain_offset = DRAIN_BITS'(CHUNK_READ_OFFSET);
    if (load_grant) begin
      drain_offset = DRAIN_BITS'(CHUNK_WRITE_OFFSET);
    end
    for (int m = 0; m <= MAX_READ_DELAY; m++) begin
      if (issue && max_hot[m]) begin
        drain_offset = drain_by_delay[m];
      end
    end
  end

  // head records and decode for the next cycle
  // A head that stays sees no issue, so only its locks can change. A new
  // head takes the follower's records with this cycle's claims applied, and
  // its decode. The issue arrives too late in the cycle to select among
  // whole records, so we register the follower's records, the staying
  // records and a few bits of the choice, and select after the flip-flops.
  logic [4:0]                    follow_vd;
  logic [4:0]                    follow_vs1;
  logic [4:0]                    follow_vs2;
  logic [2:0][4:0]               follow_reg;
  logic [2:0][4:0]               stay_reg;
  logic [2:0][PRODUCER_SPAN-1:0] record;
  logic [2:0]                    record_lock;
  logic [2:0][PRODUCER_SPAN-1:0] follow_record_q;
  logic [2:0][PRODUCER_SPAN-1:0] stay_record_q;
  logic [2:0][PRODUCER_SPAN-1:0] claim_q;
  logic [2:0]                    follow_lock_q;
  logic [2:0]                    stay_lock_q;
  logic [2:0]                    record_move_q;
  logic [2:0][PRODUCER_SPAN-1:0] follow_record;
  logic [2:0][PRODUCER_SPAN-1:0] claim;
  logic [2:0]                    follow_lock_next;
  logic [2:0]                    stay_lock_next;
  logic                          head_leaves;
  logic                          head_moves;

  assign follow_vd = follow_insn[VD_LSB+4:VD_LSB];
  assign follow_vs1 = follow_insn[VS1_LSB+4:VS1_LSB];
  assign follow_vs2 = follow_insn[VS2_LSB+4:VS2_LSB];
  assign follow_reg = {follow_vd, follow_vs2, follow_vs1};
  assign stay_reg = {vd, vs2, vs1};
  assign head_leaves = !head_valid || !is_known;
  assign head_moves = head_leaves || issue;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic follow_lock;
      logic follow_clear;
      logic stay_clear;

      // Cleared bits of the follower's record are those of an issued
      // destination claim on the same register.
      follow_record[i] = {1'b1, producer_q[follow_reg[i]][PRODUCER_SPAN-1:1]};
      claim[i] = '0;
      if (issue && writes_bank && vd == follow_reg[i]) begin
        claim[i] = ~producer_mask;
      end

      // Chunk grants come only without an issue, and a lock is taken only
      // with one.
      follow_lock = lock_q[follow_reg[i]];
      follow_clear = (load_grant_idle && load_last && axi_load_reg == follow_reg[i])
                     || (store_grant_idle && store_last && axi_store_reg == follow_reg[i]);
      stay_clear = (load_grant_idle && load_last && axi_load_reg == stay_reg[i])
                   || (store_grant_idle && store_last && axi_store_reg == stay_reg[i]);
      if (issue) begin
        follow_lock_next[i] = follow_lock || ((is_load || is_store) && lock_head_reg == follow_reg[i]);
      end else begin
        follow_lock_next[i] = follow_lock && !follow_clear;
      end
      stay_lock_next[i] = record_lock[i] && !stay_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_record_q <= '1;
      stay_record_q <= '1;
      claim_q <= '0;
      follow_lock_q <= '0;
      stay_lock_q <= '0;
      record_move_q <= '0;
      head_q <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        follow_record_q[i] <= follow_record[i];
        stay_record_q[i] <= {1'b1, record[i][PRODUCER_SPAN-1:1]};
      end
      claim_q <= claim;
      follow_lock_q <= follow_lock_next;
      stay_lock_q <= stay_lock_next;
      record_move_q <= {3{head_moves}};
      if (head_moves) begin
        head_q <= decode(follow_insn);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      record[i] = record_move_q[i] ? follow_record_q[i] & ~claim_q[i] : stay_record_q[i];
      record_lock[i] = record_move_q[i] ? follow_lock_q[i] : stay_lock_q[i];
    end
  end

  assign source1_record = record[0];
  assign source2_record = record[1];
  assign dest_record = record[2];
  assign source1_lock = record_lock[0];
  assign source2_lock = record_lock[1];
  assign dest_lock = record_lock[2];

  scoreboard #(
    .PRODUCER_SPAN(PRODUCER_SPAN),
    .READ_SPAN(READ_SPAN),
    .WRITE_SPAN(WRITE_SPAN),
    .UNIT_SPAN(UNIT_SPAN),
    .READOUT_SPAN(READOUT_SPAN),
    .LOAD_PORT_SPAN(LOAD_PORT_SPAN),
    .DRAIN_BITS(DRAIN_BITS)
  ) u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .producer_write(producer_write),
    .producer_reg(producer_reg),
    .producer_mask(producer_mask),
    .lock_set(lock_set),
    .lock_clear(lock_clear),
    .read_mask(read_mask),
    .write_mask(write_mask),
    .unit_mask(unit_mask),
    .readout_mask(readout_mask),
    .load_port_mask(load_port_mask),
    .drain_take(drain_take),
    .drain_offset(drain_offset),
    .producer_q(producer_q),
    .lock_q(lock_q),
    .read_slot_q(read_slot_q),
    .write_slot_q(write_slot_q),
    .unit_q(unit_q),
    .readout_q(readout_q),
    .load_port_q(load_port_q),
    .drain_q(drain_q)
  );

  // result credits
  logic host_take;
  logic res_take;
  logic [3:0] host_credit_next;
  logic [3:0] res_credit_next;

  assign host_take = issue && (is_fence || (is_sad && !sad_to_res));
  assign res_take = issue && is_sad && sad_to_res;
  assign host_credit_next = host_credit_q - {3'd0, host_take} + {3'd0, host_credit_return};
  assign res_credit_next = res_credit_q - {3'd0, res_take} + {3'd0, res_credit_return};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_credit_q <= CREDITS;
      res_credit_q <= CREDITS;
      host_credit_ok_q <= 1'b1;
      res_credit_ok_q <= 1'b1;
    end else begin
      host_credit_q <= host_credit_next;
      res_credit_q <= res_credit_next;
      host_credit_ok_q <= host_credit_next != 4'd0;
      res_credit_ok_q <= res_credit_next != 4'd0;
    end
  end

  // AXI commands in flight and chunk counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count_q <= 3'd0;
      load_count_q <= 3'd0;
      store_count_q <= 3'd0;
    end else begin
      command_count_q <= command_count_q + {2'd0, issue && (is_load || is_store)} - {2'd0, axi_cmd_done};
      if (load_grant) begin
        load_count_q <= load_count_q + 3'd1;
      end
      if (store_grant) begin
        store_count_q <= store_count_q + 3'd1;
      end
    end
  end

  // chunk wait counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_wait_q <= 5'd0;
      store_wait_q <= 5'd0;
      load_grant_q <= 1'b0;
      store_grant_q <= 1'b0;
    end else begin
      load_grant_q <= load_grant;
      store_grant_q <= store_grant;
      if (!axi_load_request || load_grant || load_grant_q) begin
        load_wait_q <= 5'd0;
      end else if (!load_starved) begin
        load_wait_q <= load_wait_q + 5'd1;
      end
      if (!axi_store_request || store_grant || store_grant_q) begin
        store_wait_q <= 5'd0;
      end else if (!store_starved) begin
        store_wait_q <= store_wait_q + 5'd1;
      end
    end
  end

  // issue record
  logic        bc_valid_q;
  logic [2:0]  bc_unit_q;
  logic [8:0]  bc_func_q;
  logic [4:0]  bc_vd_q;
  logic [4:0]  bc_vs1_q;
  logic [4:0]  bc_vs2_q;
  logic [1:0]  bc_delay1_q;
  logic [1:0]  bc_delay2_q;
  logic [2:0]  bc_chunk_q;
  logic        window_load_start_q;
  logic        sad_start_q;
  logic        sad_to_stream_q;
  logic [1:0]  sad_delay_q;
  logic        fence_start_q;
  logic        axi_cmd_valid_q;
  logic        axi_cmd_store_q;
  logic        issued_q;
  logic [63:0] scalar_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      bc_unit_q <= 3'd0;
      bc_func_q <= 9'd0;
      bc_vd_q <= 5'd0;
      bc_vs1_q <= 5'd0;
      bc_vs2_q <= 5'd0;
      bc_delay1_q <= 2'd0;
      bc_delay2_q <= 2'd0;
      bc_chunk_q <= 3'd0;
      window_load_start_q <= 1'b0;
      sad_start_q <= 1'b0;
      sad_to_stream_q <= 1'b0;
      sad_delay_q <= 2'd0;
      fence_start_q <= 1'b0;
      axi_cmd_valid_q <= 1'b0;
      axi_cmd_store_q <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      bc_valid_q <= (issue && lane_op) || load_grant || store_grant;
      if (issue) begin
        bc_unit_q <= head_unit;
      end else if (load_grant) begin
        bc_unit_q <= UNIT_AXI_LOAD;
      end else begin
        bc_unit_q <= UNIT_AXI_STORE;
      end
      bc_func_q <= {scalar_form, is_slide, func[6:0]};
      bc_vd_q <= load_grant ? axi_load_reg : vd;
      bc_vs1_q <= store_grant ? axi_store_reg : vs1;
      bc_vs2_q <= vs2;
      bc_delay1_q <= delay1;
      bc_delay2_q <= delay2;
      bc_chunk_q <= load_grant ? axi_load_chunk : axi_store_chunk;
      window_load_start_q <= issue && is_window;
      sad_start_q <= issue && is_sad;
      sad_to_stream_q <= sad_to_res;
      sad_delay_q <= delay_max;
      fence_start_q <= issue && is_fence;
      axi_cmd_valid_q <= issue && (is_load || is_store);
      axi_cmd_store_q <= is_store;
      issued_q <= issue;
    end
  end

  // The scalar and the register of an AXI command follow the head every
  // cycle and are read only with their strobes.
  logic [4:0] axi_cmd_reg_q;

  always_ff @(posedge clk) begin
    scalar_q <= head_scalar;
    axi_cmd_reg_q <= is_store ? vs1 : vd;
  end

  assign bc_valid = bc_valid_q;
  assign bc_unit = bc_unit_q;
  assign bc_func = bc_func_q;
  assign bc_vd = bc_vd_q;
  assign bc_vs1 = bc_vs1_q;
  assign bc_vs2 = bc_vs2_q;
  assign bc_delay1 = bc_delay1_q;
  assign bc_delay2 = bc_delay2_q;
  assign bc_chunk = bc_chunk_q;
  assign bc_scalar = scalar_q[7:0];
  assign window_load_start = window_load_start_q;
  assign window_load_row = scalar_q[5:0];
  assign window_load_offset = scalar_q[14:8];
  assign sad_start = sad_start_q;
  assign sad_to_stream = sad_to_stream_q;
  assign sad_tag = scalar_q;
  assign sad_delay = sad_delay_q;
  assign fence_start = fence_start_q;
  assign fence_tag = scalar_q;
  assign axi_cmd_valid = axi_cmd_valid_q;
  assign axi_cmd_store = axi_cmd_store_q;
  assign axi_cmd_reg = axi_cmd_reg_q;
  assign axi_cmd_addr = scalar_q[ADDR_BITS-1:0];
  assign axi_load_grant = load_grant_q;
  assign axi_store_grant = store_grant_q;
  assign issued_pulse = issued_q;

  // assertions
  // In an idle machine every known head issues in the first cycle that it
  // is at the head, so the decision takes exactly one cycle. With the queue
  // check in vdsp_top this places the issue of an instruction accepted at
  // edge A at the end of cycle A+2.
  logic machine_idle;

  assign machine_idle = machine_empty && lock_q == '0 && host_credit_q == CREDITS
                        && res_credit_q == CREDITS && !window_load_block
                        && !axi_load_request && !axi_store_request
                        && load_wait_q == 5'd0 && store_wait_q == 5'd0;

  a_idle_issue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(head_valid && is_known && machine_idle) || issue);

  // one operation a cycle, and no direction twice in a row
  a_one_operation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(issue && (load_grant || store_grant)));
  a_load_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(load_grant && load_grant_q));
  a_store_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(store_grant && store_grant_q));

  // chunks move in order 0 to 7, and a lock is never taken twice
  a_load_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !load_grant || axi_load_chunk == load_count_q);
  a_store_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !store_grant || axi_store_chunk == store_count_q);
  a_lock_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    (lock_set & lock_q) == '0);

  // the head's records and decode equal those formed from the head itself
  a_head_decode: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    head_valid |-> head_q == decode(head_insn));
  a_source1_record: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    head_valid |-> source1_record == producer_q[vs1] && source1_lock == lock_q[vs1]);
  a_source2_record: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    head_valid |-> source2_record == producer_q[vs2] && source2_lock == lock_q[vs2]);
  a_dest_record: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    head_valid |-> dest_record == producer_q[vd] && dest_lock == lock_q[vd]);

  // counters stay in range
  a_command_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    command_count_q <= AXI_COMMANDS);
  a_host_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    host_credit_q <= CREDITS);
  a_res_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    res_credit_q <= CREDITS);

  // No two streams hold one slot in overlapping cycles: every claim starts
  // at or after the busy-until of its slot, and two claims of one cycle take
  // different slots unless both read one register with the same delay.
  for (genvar j = 0; j < 4; j++) begin : g_slot_check
    for (genvar d = 0; d <= MAX_READ_DELAY; d++) begin : g_delay
      a_read1_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
        issue && delay1_hot[d] && read_hit1[j][d] |-> read_slot_q[j][READ_OFFSET + d]);
      a_read2_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
        issue && delay2_hot[d] && read_hit2[j][d] |-> read_slot_q[j][READ_OFFSET + d]);
      a_write_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
        issue && max_hot[d] && write_hit[j][d]
        |-> write_slot_q[j][write_late ? WRITE_OFFSET_SHUFFLE + d : WRITE_OFFSET_ALU + d]);
    end

    a_two_slots: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
      issue && reads2 && !same_source |-> !(|(delay1_hot & read_hit1[j]) && |(delay2_hot & read_hit2[j])));
  end

  a_one_choice: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    issue |-> max_hot != 4'd0 && (max_hot & (max_hot - 4'd1)) == 4'd0);

endmodule
