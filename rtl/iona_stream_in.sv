// Nonzero intake and row splitting
module iona_stream_in
  import iona_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // nonzero stream
  input  logic               nz_tvalid,
  output logic               nz_tready,
  input  logic [127:0]       nz_tdata,
  input  logic               nz_tlast,

  // operation start and end of its front end
  input  logic               op_start,
  input  logic [2:0]         op_code,
  input  logic [15:0]        op_rows,
  input  logic [23:0]        op_count,
  output logic               front_done,

  // next row extents
  input  logic [3:0]         ahead_valid,
  input  logic [3:0][11:0]   ahead_count,
  input  logic [3:0][15:0]   ahead_weight,
  input  logic [3:0]         ahead_zero,
  input  logic [3:0]         ahead_error,
  input  logic [3:0][3:0]    ahead_length,
  output logic [2:0]         ahead_pop,

  // row descriptors, registered
  input  logic               desc_room,
  input  logic               run_room,
  output logic [2:0]         desc_count,
  output logic [3:0][3:0]    desc_mask,
  output logic [3:0]         desc_last,
  output logic               desc_mac,
  output logic               desc_run,
  output logic [15:0]        desc_run_rows,

  // split beats, registered
  output logic               beat_valid,
  output logic [2:0]         beat_op,
  output logic [3:0]         beat_real,
  output logic [3:0]         beat_live,
  output logic [3:0]         beat_row_end,
  output logic [3:0][11:0]   beat_index,
  output logic [3:0][15:0]   beat_value,
  output logic [3:0][15:0]   beat_weight,
  input  logic               beat_take,

  // error events and dropped slots, registered
  output logic               error_count,
  output logic               error_extent,
  output logic               error_reserved,
  output logic [2:0]         dropped_add
);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_BEATS,
    FRONT_TAIL,
    FRONT_DONE
  } front_state_t;

  // Active operation
  front_state_t front_state;
  logic [2:0]   operation;
  logic         rows_mode;
  logic         mac_mode;
  logic         gather_mode;
  logic         drain_mode;
  logic         stream_operation;
  logic [15:0]  rows_left;

  assign stream_operation = op_code == OP_LOAD_X
                         || op_code == OP_GATHER
                         || op_code == OP_MAC
                         || op_code == OP_SCATTER;

  // ------------------------------------------------------------------
  // Intake

  logic             padding;
  logic [8:0]       drain_index;
  logic             source_valid;
  logic [2:0]       source_real;
  logic [2:0]       source_next;
  logic             source_last;
  logic             source_early;
  logic             source_padding;
  logic [3:0][15:0] source_value;
  logic [3:0][11:0] source_index;
  logic [3:0]       source_reserved;
  logic [3:0]       real_slot;
  logic [2:0]       stream_real;
  logic [2:0]       stream_next;
  logic             stream_last;
  logic [3:0]       stream_slot;
  logic             padding_advance;
  logic             padding_stale;
  logic [2:0]       padding_real;
  logic [2:0]       padding_next;
  logic             padding_last;

  logic                  intake_open;
  logic [23:0]           intake_left;
  logic                  ready;
  logic                  accept;
  logic                  store;
  logic                  skid_pop;
  logic [1:0]            skid_count;
  logic [1:0]            skid_head;
  logic [1:0]            skid_tail;
  logic [2:0]            skid_unpopped;
  logic [2:0][3:0][15:0] skid_value;
  logic [2:0][3:0][11:0] skid_index;
  logic [2:0][3:0]       skid_reserved;
  logic [2:0][2:0]       skid_real;
  logic [2:0][2:0]       skid_next;
  logic [2:0]            skid_last;
  logic [2:0]            skid_early;
  logic [2:0]            intake_real;
  logic [23:0]           intake_after;
  logic [2:0]            intake_next;
  logic [3:0]            intake_reserved;
  logic                  intake_open_next;
  logic [1:0]            skid_count_next;
  logic                  intake_error;

  assign accept      = nz_tvalid && ready;
  assign store       = accept && intake_left != 24'd0;
  assign intake_real = intake_left > 24'd4 ? 3'd4 : intake_left[2:0];

  // Slots of the operation in the next beat, missing ones included
  assign intake_after = intake_left - {21'd0, intake_real};
  assign intake_next  = intake_after > 24'd4 ? 3'd4 : intake_after[2:0];

  // Count the skid entries as if none were popped, so that nz_tready never
  // waits on the splitter. A third entry keeps one beat a cycle going.
  assign skid_unpopped = {1'b0, skid_count} + {2'd0, store};

  // Flag reserved bits, bit 11 too for a scatter
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      intake_reserved[i] = (nz_tdata[32*i+12 +: 4] != 4'd0)
                        || (operation == OP_SCATTER && nz_tdata[32*i+11]);
    end
  end

  // A missing nz_tlast or an early one is a count error
  assign intake_error = store && (intake_left > 24'd4 ? nz_tlast : !nz_tlast);

  assign intake_open_next = op_start ? (stream_operation && op_count != 24'd0)
                                     : intake_open && !(accept && nz_tlast);
  assign skid_count_next  = skid_count + {1'b0, store} - {1'b0, skid_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_open <= 1'b0;
      intake_left <= 24'd0;
      ready       <= 1'b0;
      skid_count  <= 2'd0;
      skid_head   <= 2'd0;
      skid_tail   <= 2'd0;
    end else begin
      intake_open <= intake_open_next;
      ready       <= intake_open_next && skid_unpopped != 3'd3;
      skid_count  <= skid_count_next;
      if (store) begin
        skid_tail <= skid_tail == 2'd2 ? 2'd0 : skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head == 2'd2 ? 2'd0 : skid_head + 2'd1;
      end
      if (op_start) begin
        intake_left <= op_count;
      end else if (store) begin
        intake_left <= intake_left - {21'd0, intake_real};
      end else if (padding_advance) begin
        intake_left <= intake_left - {21'd0, stream_real};
      end
    end
  end

  // Write each beat at the tail, whatever the splitter does. Skid entries
  // need no reset.
  always_ff @(posedge clk) begin
    if (store) begin
      for (int i = 0; i < 4; i++) begin
        skid_value[skid_tail][i] <= nz_tdata[32*i+16 +: 16];
        skid_index[skid_tail][i] <= nz_tdata[32*i +: 12];
      end
      skid_reserved[skid_tail] <= intake_reserved;
      skid_real[skid_tail]     <= intake_real;
      skid_next[skid_tail]     <= intake_next;
      skid_last[skid_tail]     <= intake_left <= 24'd4;
      skid_early[skid_tail]    <= nz_tlast && intake_left > 24'd4;
    end
  end

  assign nz_tready = ready;

  // ------------------------------------------------------------------
  // Pick the beat source: the stream, padding after an early nz_tlast, or drains

  always_comb begin
    source_valid    = 1'b0;
    source_real     = 3'd4;
    source_next     = 3'd4;
    source_last     = 1'b0;
    source_early      = 1'b0;
    source_padding  = 1'b0;
    source_value    = '0;
    source_index    = '0;
    source_reserved = '0;
    if (drain_mode) begin
      source_valid = 1'b1;
      source_last  = drain_index == 9'd511;
      for (int i = 0; i < 4; i++) begin
        source_index[i] = {1'b0, drain_index, 2'(i)};
      end
    end else if (padding) begin
      source_valid   = !padding_stale;
      source_real    = padding_real;
      source_next    = padding_next;
      source_last    = padding_last;
      source_padding = 1'b1;
    end else begin
      source_valid    = skid_count != 2'd0;
      source_real     = skid_real[skid_head];
      source_next     = skid_next[skid_head];
      source_last     = skid_last[skid_head];
      source_early    = skid_early[skid_head];
      source_value    = skid_value[skid_head];
      source_index    = skid_index[skid_head];
      source_reserved = skid_reserved[skid_head];
    end
  end

  // Give the row splitter the stream's counts without the drain. Rows never
  // run in drain mode, and this keeps drain_mode and drain_index out of the
  // splitter's long paths.
  assign stream_real = padding ? padding_real : skid_real[skid_head];
  assign stream_next = padding ? padding_next : skid_next[skid_head];
  assign stream_last = padding ? padding_last : skid_last[skid_head];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      real_slot[s]   = 3'(s) < source_real;
      stream_slot[s] = 3'(s) < stream_real;
    end
  end

  // Register the padding beat's counts, so that the splitter never starts
  // from the wide slot counter. A padding beat waits a cycle after the one
  // before it, which only an early nz_tlast ever needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      padding_stale <= 1'b1;
      padding_real  <= 3'd0;
      padding_next  <= 3'd0;
      padding_last  <= 1'b0;
    end else begin
      padding_stale <= padding_advance || !padding;
      padding_real  <= intake_real;
      padding_next  <= intake_next;
      padding_last  <= intake_left <= 24'd4;
    end
  end

  // ------------------------------------------------------------------
  // Row splitting

  logic        open_row;
  logic [11:0] open_remaining;
  logic [3:0]  open_length;
  logic        open_error;
  logic [15:0] open_weight;
  logic [3:0]  open_mask;
  logic [1:0]  position;
  logic [4:0]  rows_above;
  logic [4:0]  rows_equal;

  // Compare the rows left with small counts
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      rows_above[j] = rows_left > 16'(j);
      rows_equal[j] = rows_left == 16'(j);
    end
  end

  // Rows of a step: row 0 is the open row and rows 1 to 4 are the next
  // extents. A closed open row has length 0, so each row's place is a sum of
  // registered lengths and never waits on the place of the row before it.
  localparam int ROWS = 5;

  logic [3:0]            ahead_usable;
  logic                  rows_exhausted;
  logic [3:0][5:0]       ahead_sum;
  logic [5:0]            base;
  logic [1:0]            limit;
  logic [5:0]            operation_end;
  logic [ROWS-1:0][5:0]  row_start;
  logic [ROWS-1:0][5:0]  row_last;
  logic [ROWS-1:0][5:0]  row_cut_end;
  logic [ROWS-1:0]       started;
  logic [ROWS-1:0]       row_error;
  logic [ROWS-1:0][15:0] row_weight;
  logic [ROWS-1:0][11:0] row_full;
  logic                  excess;

  assign limit = stream_last ? 2'(stream_real - 3'd1) : 2'd3;
  assign base  = {4'd0, position} + {2'd0, open_length};

  // Last slot of the operation counted from slot 0 of this beat, capped at 7.
  // A row that the operation's end cuts in the next beat ends its lanes here.
  assign operation_end = stream_last ? {4'd0, limit} : 6'd3 + {3'd0, stream_next};

  // Add up the extents' lengths, capped at 8 each
  assign ahead_sum[0] = {2'd0, ahead_length[0]};
  assign ahead_sum[1] = {2'd0, ahead_length[0]} + {2'd0, ahead_length[1]};
  assign ahead_sum[2] = ahead_sum[1] + {2'd0, ahead_length[2]};
  assign ahead_sum[3] = ahead_sum[1] + ({2'd0, ahead_length[2]} + {2'd0, ahead_length[3]});

  always_comb begin
    logic chain;
    chain          = 1'b1;
    rows_exhausted = 1'b0;
    for (int m = 0; m < 4; m++) begin
      if (chain && !rows_above[m]) begin
        rows_exhausted = 1'b1;
      end
      ahead_usable[m] = chain && ahead_valid[m] && !ahead_zero[m] && rows_above[m];
      chain           = ahead_usable[m];
    end
  end

  always_comb begin
    excess = 1'b0;
    for (int k = 0; k < ROWS; k++) begin
      if (k == 0) begin
        row_start[k]  = {4'd0, position};
        row_last[k]   = base - 6'd1;
        started[k]    = open_row && position <= limit;
        row_error[k]  = open_error;
        row_weight[k] = open_weight;
        row_full[k]   = open_remaining;
      end else begin
        row_start[k]  = (k == 1) ? base : base + ahead_sum[k-2];
        row_last[k]   = base + ahead_sum[k-1] - 6'd1;
        started[k]    = ahead_usable[k-1] && row_start[k] <= {4'd0, limit};
        row_error[k]  = ahead_error[k-1];
        row_weight[k] = ahead_weight[k-1];
        row_full[k]   = ahead_count[k-1];
      end
      if (started[k] && stream_last && row_last[k] > {4'd0, limit}) begin
        row_cut_end[k] = {4'd0, limit};
        excess         = 1'b1;
      end else begin
        row_cut_end[k] = row_last[k];
      end
    end
  end

  // Place each slot in its row
  logic [3:0]      covered;
  logic [3:0][2:0] slot_row;
  logic [3:0]      uncovered_real;
  logic            blocked;
  logic [3:0]      processed;
  logic [3:0]      after_last;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      covered[s]  = 1'b0;
      slot_row[s] = 3'd0;
      for (int k = 0; k < ROWS; k++) begin
        if (started[k] && row_start[k] <= 6'(s) && 6'(s) <= row_cut_end[k]) begin
          covered[s]  = 1'b1;
          slot_row[s] = 3'(k);
        end
      end
      uncovered_real[s] = 2'(s) >= position && stream_slot[s] && !covered[s];
    end
  end

  assign blocked = rows_mode && uncovered_real != 4'd0 && !rows_exhausted;

  // A blocked beat stops at its first uncovered slot and goes on later
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (uncovered_real[s] && blocked) begin
        seen = 1'b1;
      end
      processed[s]  = 2'(s) >= position && !seen;
      after_last[s] = rows_mode && processed[s] && uncovered_real[s];
    end
  end

  // Mark each slot
  logic [3:0]       step_live;
  logic [3:0]       step_row_end;
  logic [3:0][15:0] step_weight;
  logic [3:0]       step_dropped;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (rows_mode) begin
        step_live[s]    = stream_slot[s] && covered[s] && !source_reserved[s]
                       && !row_error[slot_row[s]] && !source_padding;
        step_row_end[s] = mac_mode && stream_slot[s] && covered[s]
                       && (row_cut_end[slot_row[s]] <= 6'(s + 3) || operation_end <= 6'(s + 3));
        step_weight[s]  = row_weight[slot_row[s]];
      end else begin
        step_live[s]    = real_slot[s] && !source_reserved[s] && !source_padding;
        step_row_end[s] = gather_mode && real_slot[s];
        step_weight[s]  = 16'd0;
      end
      step_dropped[s] = processed[s] && real_slot[s] && !step_live[s];
    end
  end

  // Rows that end in this step and the row that goes on
  logic [ROWS-1:0]       row_ends;
  logic [ROWS-1:0]       row_continues;
  logic [ROWS-1:0][3:0]  row_mask;
  logic [ROWS-1:0][11:0] row_remaining;
  logic                  continue_row;
  logic [11:0]           continue_remaining;
  logic [15:0]           continue_weight;
  logic                  continue_error;
  logic [3:0]            continue_mask;
  logic [2:0]            pops;
  logic [2:0]            row_descs;

  always_comb begin
    continue_row       = 1'b0;
    continue_remaining = 12'd0;
    continue_weight    = 16'd0;
    continue_error     = 1'b0;
    continue_mask      = 4'd0;
    pops               = 3'd0;
    row_descs          = 3'd0;
    for (int k = 0; k < ROWS; k++) begin
      row_ends[k]      = started[k] && row_cut_end[k] <= 6'd3;
      row_continues[k] = started[k] && row_cut_end[k] > 6'd3;
      for (int s = 0; s < 4; s++) begin
        row_mask[k][s] = row_start[k] <= 6'(s) && 6'(s) <= row_cut_end[k];
      end
      if (k == 0) begin
        row_mask[k] = row_mask[k] | open_mask;
      end
      row_remaining[k] = row_full[k] - 12'd4 + {10'd0, row_start[k][1:0]};
      if (row_continues[k]) begin
        continue_row       = 1'b1;
        continue_remaining = row_remaining[k];
        continue_weight    = row_weight[k];
        continue_error     = row_error[k];
        continue_mask      = row_mask[k];
      end
      if (started[k] && k != 0) begin
        pops = pops + 3'd1;
      end
      if (row_ends[k]) begin
        row_descs = row_descs + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Step control

  logic       split_free;
  logic       needs_room;
  logic       zero_row;
  logic       beat_step;
  logic       zero_step;
  logic       run_step;
  logic       run_ready;
  logic       run_pending;
  logic       run_last;
  logic [15:0] run_rows;
  logic       tail_step;
  logic       beat_done;
  logic [1:0] stop_position;
  logic       popped_error;

  assign split_free = !beat_valid || beat_take;
  assign needs_room = mac_mode || gather_mode || drain_mode;
  assign zero_row   = rows_mode && !open_row && rows_above[0] && ahead_valid[0] && ahead_zero[0];
  assign beat_done  = !blocked;

  // A MAC's empty rows in the stream add up to one run, which goes to the row
  // reduction as a single descriptor once the next row is known. A descriptor for
  // each empty row could fill the queue while its head waits on the beat that
  // this splitter is still holding.
  assign run_ready = !rows_above[0] || (ahead_valid[0] && !ahead_zero[0]);

  assign beat_step = front_state == FRONT_BEATS && !zero_row && !run_pending && source_valid && split_free
                  && (desc_room || !needs_room);
  assign zero_step = front_state == FRONT_BEATS && zero_row;
  assign run_step  = front_state == FRONT_BEATS && run_pending && run_ready && desc_room && run_room;
  assign tail_step = front_state == FRONT_TAIL && rows_above[0] && ahead_valid[0]
                  && (desc_room || !mac_mode);

  assign skid_pop    = beat_step && beat_done && !drain_mode && !padding;
  assign padding_advance = beat_step && beat_done && padding;

  always_comb begin
    stop_position = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (uncovered_real[s]) begin
        stop_position = 2'(s);
      end
    end
  end

  always_comb begin
    popped_error = 1'b0;
    for (int k = 1; k < ROWS; k++) begin
      if (started[k] && row_error[k]) begin
        popped_error = 1'b1;
      end
    end
  end

  // Extents taken from the prefetch buffer
  always_comb begin
    ahead_pop = 3'd0;
    if (beat_step && rows_mode) begin
      ahead_pop = pops;
    end else if (zero_step || tail_step) begin
      ahead_pop = 3'd1;
    end
  end

  // Track the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state          <= FRONT_IDLE;
      operation      <= OP_LOAD_X;
      rows_mode      <= 1'b0;
      mac_mode       <= 1'b0;
      gather_mode    <= 1'b0;
      drain_mode     <= 1'b0;
      rows_left      <= 16'd0;
      padding     <= 1'b0;
      drain_index    <= 9'd0;
      position       <= 2'd0;
      open_row       <= 1'b0;
      open_remaining <= 12'd0;
      open_length    <= 4'd0;
      open_error     <= 1'b0;
      open_weight    <= 16'd0;
      open_mask      <= 4'd0;
      run_pending    <= 1'b0;
      run_last       <= 1'b0;
      run_rows       <= 16'd0;
    end else if (op_start) begin
      operation   <= op_code;
      rows_mode   <= op_code == OP_MAC || op_code == OP_SCATTER;
      mac_mode    <= op_code == OP_MAC;
      gather_mode <= op_code == OP_GATHER;
      drain_mode  <= op_code == OP_DRAIN_Z;
      rows_left   <= (op_code == OP_MAC || op_code == OP_SCATTER) ? op_rows : 16'd0;
      padding  <= 1'b0;
      drain_index <= 9'd0;
      position    <= 2'd0;
      open_row    <= 1'b0;
      open_length <= 4'd0;
      open_mask   <= 4'd0;
      run_pending <= 1'b0;
      run_rows    <= 16'd0;
      if (op_code == OP_DRAIN_Z || (stream_operation && op_count != 24'd0)) begin
        front_state <= FRONT_BEATS;
      end else if (op_code == OP_MAC || op_code == OP_SCATTER) begin
        front_state <= FRONT_TAIL;
      end else begin
        front_state <= FRONT_DONE;
      end
    end else begin
      rows_left <= rows_left - {13'd0, ahead_pop};

      // Count the empty rows of a run
      if (zero_step && mac_mode) begin
        run_pending <= 1'b1;
        run_last    <= rows_equal[1];
        run_rows    <= run_rows + 16'd1;
      end else if (run_step) begin
        run_pending <= 1'b0;
        run_rows    <= 16'd0;
      end

      if (front_state == FRONT_TAIL && !rows_above[0]) begin
        front_state <= FRONT_DONE;
      end

      if (beat_step) begin
        position <= beat_done ? 2'd0 : stop_position;
        if (rows_mode) begin
          open_row       <= continue_row;
          open_remaining <= continue_remaining;
          open_length    <= !continue_row ? 4'd0
                          : continue_remaining > 12'd8 ? 4'd8 : continue_remaining[3:0];
          open_error     <= continue_error;
          open_weight    <= continue_weight;
          open_mask      <= continue_mask;
        end
        if (beat_done) begin
          if (drain_mode) begin
            drain_index <= drain_index + 9'd1;
          end
          if (source_early) begin
            padding <= 1'b1;
          end
          if (source_last) begin
            padding <= 1'b0;
            front_state      <= rows_mode ? FRONT_TAIL : FRONT_DONE;
          end
        end
      end
    end
  end

  // Hold the end of the operation until its nz_tlast beat has been taken
  assign front_done = front_state == FRONT_DONE && !intake_open;

  // ------------------------------------------------------------------
  // Fill the split beat register slot by slot

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_step && beat_done) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_step) begin
      beat_op <= operation;
      for (int s = 0; s < 4; s++) begin
        if (processed[s]) begin
          beat_real[s]    <= real_slot[s];
          beat_live[s]    <= step_live[s];
          beat_row_end[s] <= step_row_end[s];
          beat_index[s]   <= source_index[s];
          beat_value[s]   <= source_value[s];
          beat_weight[s]  <= step_weight[s];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Row descriptors

  logic [2:0]      next_desc_count;
  logic [3:0][3:0] next_desc_mask;
  logic [3:0]      next_desc_last;

  always_comb begin
    next_desc_count = 3'd0;
    next_desc_mask  = '0;
    next_desc_last  = '0;
    if (run_step) begin
      next_desc_count   = 3'd1;
      next_desc_last[0] = run_last;
    end else if (tail_step) begin
      next_desc_count   = mac_mode ? 3'd1 : 3'd0;
      next_desc_last[0] = rows_equal[1];
    end else if (beat_step && mac_mode) begin
      // Ending rows come first in row order, from row 0 when a row is open
      next_desc_count = row_descs;
      for (int j = 0; j < 4; j++) begin
        next_desc_mask[j] = open_row ? row_mask[j] : row_mask[j+1];
        next_desc_last[j] = open_row ? rows_equal[j] : rows_equal[j+1];
      end
    end else if (beat_step && (gather_mode || drain_mode)) begin
      next_desc_count = source_real;
      for (int k = 0; k < 4; k++) begin
        next_desc_mask[k] = 4'(1 << k);
        next_desc_last[k] = source_last && 3'(k) == source_real - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count <= 3'd0;
    end else begin
      desc_count <= next_desc_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_run <= 1'b0;
    end else begin
      desc_run <= run_step;
    end
  end

  always_ff @(posedge clk) begin
    desc_mask     <= next_desc_mask;
    desc_last     <= next_desc_last;
    desc_mac      <= mac_mode;
    desc_run_rows <= run_rows;
  end

  // ------------------------------------------------------------------
  // Report errors and dropped slots

  logic       step_extent_error;
  logic       step_reserved;
  logic [2:0] step_dropped_count;

  always_comb begin
    step_extent_error  = 1'b0;
    step_reserved      = 1'b0;
    step_dropped_count = 3'd0;
    if (beat_step) begin
      step_extent_error = rows_mode && (popped_error || excess || after_last != 4'd0);
      for (int s = 0; s < 4; s++) begin
        if (step_dropped[s]) begin
          step_dropped_count = step_dropped_count + 3'd1;
        end
        if (processed[s] && real_slot[s] && source_reserved[s]) begin
          step_reserved = 1'b1;
        end
      end
    end
    if (tail_step && !ahead_zero[0]) begin
      step_extent_error = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count    <= 1'b0;
      error_extent   <= 1'b0;
      error_reserved <= 1'b0;
      dropped_add    <= 3'd0;
    end else begin
      error_count    <= intake_error;
      error_extent   <= step_extent_error;
      error_reserved <= step_reserved;
      dropped_add    <= step_dropped_count;
    end
  end

  // Check enable
  // The checks wait for the first reset, because from power-up the synchronized reset takes two edges to assert.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // Check the intake and the extents taken
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(store && skid_count == 2'd3))
    else $error("nonzero skid overflow");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) {13'd0, ahead_pop} <= rows_left)
    else $error("more extents taken than the operation has rows");

endmodule
