module trigger_wait (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          shift_mode,
  input  logic          init_start,
  output logic          init_busy,
  input  logic          bist_mode,
  input  logic          bist_enable,
  input  logic          bist_write,
  input  logic [8:0]    bist_address,
  input  logic          bist_data,
  input  logic          bist_check,
  output logic [1:0]    bist_error,
  input  logic          marker_present,
  input  logic [3:0]    marker_channel,
  input  logic          append_valid,
  input  logic          append_closed,
  input  logic [3:0]    append_channel,
  input  logic [39:0]   append_time,
  input  logic [7:0]    append_index,
  input  logic          concat_valid,
  input  logic [3:0]    concat_channel,
  input  logic [15:0]   flush_request,
  output logic          pool_hold,
  output logic          pool_busy,
  output logic [15:0]   drain_busy,
  output logic          pool_full,
  output logic [15:0]   closed_busy,
  output logic [15:0]   closed_pending,
  output logic [15:0]   open_pending,
  input  logic [127:0]  resolved_index,
  input  logic [15:0]   resolved_valid,
  input  logic [15:0]   resolved_event,
  output logic          drain_valid,
  output logic [3:0]    drain_channel,
  output logic [39:0]   drain_time,
  output logic [7:0]    drain_index,
  input  logic          drain_taken,
  output logic          drain_enter,
  output logic [3:0]    drain_enter_channel,
  output logic [10:0]   count_flush,
  input  logic [639:0]  channel_bound,
  input  logic [15:0]   flight_one,
  input  logic [15:0]   flight_two
);

  localparam logic [1:0] LINK_IDLE = 2'd0;
  localparam logic [1:0] LINK_READ = 2'd1;
  localparam logic [1:0] LINK_WAIT = 2'd2;
  localparam logic [1:0] LINK_WRITE = 2'd3;

  localparam logic [1:0] READ_DRAIN = 2'd0;
  localparam logic [1:0] READ_REFILL = 2'd1;
  localparam logic [1:0] READ_LINK = 2'd2;

  localparam int CACHE_DEPTH = 8;

  // lists, 0 to 15 open and 16 to 31 closed
  logic [9:0]  head [32];
  logic [9:0]  tail [32];
  logic [10:0] count [32];
  logic [9:0]  spare [32];
  logic        spare_valid [32];
  logic [10:0] waiting;

  // free entries: a few in flops, the rest as a stack in the pool
  logic [9:0]  cache [CACHE_DEPTH];
  logic [3:0]  cache_count;
  logic [2:0]  cache_top;
  logic [2:0]  cache_below_top;
  logic [9:0]  stack_head;
  logic [10:0] stack_count;

  // initialization
  logic [8:0]  init_address;

  // read pipeline, data back two cycles after the address
  logic        read_valid_1;
  logic        read_valid_2;
  logic [1:0]  read_kind_1;
  logic [1:0]  read_kind_2;
  logic [3:0]  read_channel_1;
  logic [3:0]  read_channel_2;
  logic [9:0]  read_entry_1;
  logic [9:0]  read_entry_2;
  logic [63:0] read_word;
  logic        read_busy;

  // link engine: rewrites one entry's next pointer
  logic [1:0]  link_state;
  logic [9:0]  link_entry;
  logic [9:0]  link_next;
  logic [63:0] link_word;
  logic        link_write_now;
  logic        link_busy;

  logic [15:0] flush_pending;
  logic [15:0] blocked;

  // a close onto a closed list that is not empty leaves the old part as a
  // segment, and the drain jumps to the open list's head after its last entry
  logic        segment_valid [16];
  logic [9:0]  segment_head [16];
  logic [10:0] segment_count [16];
  logic        segment_jump;

  // drain choice
  logic [15:0] drain_ready_list;
  logic [15:0] drain_queued;
  logic [15:0] drain_started;
  logic [15:0] drain_waiting;
  logic [15:0] drain_leaving;
  logic [1:0]  rank [16];
  logic [39:0] bound_of [16];
  logic        pair_valid [4][2];
  logic [3:0]  pair_channel [4][2];
  logic [1:0]  pair_rank [4][2];
  logic [39:0] pair_time [4][2];
  logic        pair_first [4];
  logic        group_valid [4];
  logic [3:0]  group_channel [4];
  logic [1:0]  group_rank [4];
  logic [39:0] group_time [4];
  logic        group_ready [2][4];
  logic        choice_valid [2];
  logic [3:0]  choice [2];
  logic        group_later [4][4];
  logic        group_best;
  logic [3:0]  drain_pick;
  logic        drain_pick_valid;
  logic [3:0]  drain_next;
  logic        drain_next_valid;

  // append
  logic [4:0]  append_list;
  logic        append_reserved;
  logic [9:0]  append_entry;
  logic        append_steal;
  logic [4:0]  steal_list;
  logic        new_spare_valid;
  logic [9:0]  new_spare;
  logic [1:0]  append_pops;
  logic [10:0] append_count_before;
  logic        append_link;

  // concat
  logic [4:0]  concat_open;
  logic [4:0]  concat_closed;
  logic        concat_move;
  logic        concat_split;
  logic        concat_link;
  logic [10:0] concat_total;

  // drain return
  logic        drain_return;
  logic [7:0]  drain_age;
  logic [7:0]  resolved_of [16];
  logic        drain_ready;
  logic        drain_commit;
  logic        link_drained;
  logic [4:0]  drain_list;

  // refill return
  logic        refill_return;

  // flush splice
  logic        splice_found;
  logic [3:0]  splice_pick;
  logic [15:0] splice_others;
  logic [3:0]  splice_next;
  logic [3:0]  splice_channel;
  logic        splice_empty;
  logic [10:0] splice_count;
  logic        splice_write;

  // spill
  logic        spill_write;

  // write port
  logic        write_valid;
  logic [9:0]  write_entry;
  logic [63:0] write_word;

  // read issue
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [3:0]  issue_channel;
  logic [9:0]  issue_entry;
  logic        issue_drain_found;
  logic [3:0]  issue_drain_channel;
  logic        link_issue;
  logic        refill_issue;
  logic        drain_issue;

  // cache update
  logic [3:0]  pops;
  logic        push;
  logic [9:0]  push_value;
  logic [3:0]  cache_after_pop;

  // pool ports
  logic        pool_enable [2];
  logic        pool_write [2];
  logic [8:0]  pool_address [2];
  logic [63:0] pool_write_data [2];
  logic [63:0] pool_read_data [2];

  // drain buffer
  logic        buffer_valid [2];
  logic [3:0]  buffer_channel [2];
  logic [39:0] buffer_time [2];
  logic [7:0]  buffer_index [2];
  logic        buffer_slot;

  // busy and hold terms
  logic        link_start;
  logic        link_possible;
  logic        flush_busy;
  logic        refill_busy;
  logic        drain_first;
  logic        drain_second;
  logic [1:0]  drain_held;
  logic [1:0]  drain_held_next;
  logic        drain_room;

  // a goes strictly after b in the drain order
  function automatic logic later(input logic [1:0] rank_a, input logic [39:0] time_a,
                                 input logic [1:0] rank_b, input logic [39:0] time_b);
    return (rank_a[1] && !rank_b[1])
        || ((rank_a[1] == rank_b[1])
            && (($signed(time_b - time_a) < 40'sd0) || ((time_a == time_b) && rank_a[0] && !rank_b[0])));
  endfunction

  assign read_busy = read_valid_1 | read_valid_2;

  // two drain reads may be in flight, for different channels, with room
  // for both in the drain buffer
  assign drain_first = read_valid_1 & (read_kind_1 == READ_DRAIN);
  assign drain_second = read_valid_2 & (read_kind_2 == READ_DRAIN);
  assign drain_held = {1'b0, buffer_valid[0]} + {1'b0, buffer_valid[1]};
  assign drain_held_next = drain_held - {1'b0, drain_taken} + {1'b0, drain_commit};
  assign drain_room = ({1'b0, drain_held} + {2'b0, drain_first} + {2'b0, drain_second})
                    < (drain_taken ? 3'd3 : 3'd2);
  assign refill_busy = (read_valid_1 & (read_kind_1 == READ_REFILL))
                     | (read_valid_2 & (read_kind_2 == READ_REFILL));
  assign read_word = read_entry_2[9] ? pool_read_data[1] : pool_read_data[0];

  assign flush_busy = (flush_pending != '0) | (flush_request != '0);

  assign cache_top = 3'(cache_count - 4'd1);
  assign cache_below_top = 3'(cache_count - 4'd2);

  // append: an entry takes the list's spare if it has one, so the old tail
  // already points at it and one write suffices
  assign append_list = {append_closed, append_channel};
  assign append_reserved = spare_valid[append_list];

  always_comb begin
    steal_list = '0;
    for (int l = 31; l >= 0; l--) begin
      if (spare_valid[l] && (l[4:0] != append_list)) begin
        steal_list = l[4:0];
      end
    end
  end

  always_comb begin
    append_steal = 1'b0;
    append_pops = 2'd0;
    new_spare_valid = 1'b0;
    new_spare = cache[0];
    if (append_reserved) begin
      append_entry = spare[append_list];
      if (cache_count != 4'd0) begin
        new_spare_valid = 1'b1;
        new_spare = cache[cache_top];
        append_pops = 2'd1;
      end
    end else if (cache_count != 4'd0) begin
      append_entry = cache[cache_top];
      append_pops = 2'd1;
      if (cache_count >= 4'd2) begin
        new_spare_valid = 1'b1;
        new_spare = cache[cache_below_top];
        append_pops = 2'd2;
      end
    end else begin
      // only spares are left: take one from another list
      append_entry = spare[steal_list];
      append_steal = 1'b1;
    end
  end

  // a drain return on the same list in this cycle takes its entry first
  assign drain_list = {1'b1, read_channel_2};
  assign append_count_before = count[append_list]
                             - {10'b0, drain_commit && (drain_list == append_list)};
  assign append_link = append_valid & (append_count_before != '0) & ~append_reserved;

  // concat of the open list onto the closed list at a close
  assign concat_open = {1'b0, concat_channel};
  assign concat_closed = {1'b1, concat_channel};
  assign concat_move = concat_valid & (count[concat_open] != '0);
  assign concat_split = concat_move & (count[concat_closed] != '0) & ~segment_valid[concat_channel];
  assign concat_link = concat_move & (count[concat_closed] != '0) & segment_valid[concat_channel];
  assign concat_total = count[concat_closed] + count[concat_open];
  assign link_start = append_link | concat_link;

  // drain return
  assign drain_return = read_valid_2 & (read_kind_2 == READ_DRAIN);
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      resolved_of[c] = resolved_index[8*c +: 8];
    end
  end

  assign drain_age = resolved_of[read_channel_2] - read_word[47:40];
  assign drain_ready = resolved_valid[read_channel_2] & ~drain_age[7];
  assign drain_commit = drain_return & drain_ready;
  assign refill_return = read_valid_2 & (read_kind_2 == READ_REFILL);
  assign link_drained = drain_commit & (link_state != LINK_IDLE) & (link_entry == read_entry_2);

  // the tail word is written back as it returns unless an append takes the
  // port, and the decode may take a record in that cycle
  assign link_write_now = (link_state == LINK_WAIT) & read_valid_2 & (read_kind_2 == READ_LINK) & ~append_valid;
  assign link_busy = (link_state != LINK_IDLE) & ~link_write_now;
  assign segment_jump = segment_valid[read_channel_2] & (segment_count[read_channel_2] == 11'd1);

  // flush splice, one list a cycle, picked a cycle ahead
  // The pick passes over the list served now and is taken only while its
  // request is still pending.
  always_comb begin
    splice_others = flush_pending;
    if (splice_found) begin
      splice_others[splice_pick] = 1'b0;
    end
  end

  always_comb begin
    splice_next = splice_pick;
    for (int c = 15; c >= 0; c--) begin
      if (splice_others[c]) begin
        splice_next = c[3:0];
      end
    end
  end

  // the open list's count is read with the pick, since the decode holds
  // every record while a flush is pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      splice_pick <= '0;
      splice_count <= '0;
    end else begin
      splice_pick <= splice_next;
      splice_count <= count[{1'b0, splice_next}];
    end
  end

  assign splice_channel = splice_pick;
  assign splice_found = flush_pending[splice_pick];

  assign splice_empty = splice_count == '0;

  // write port: initialization, append, link, splice, spill
  always_comb begin
    write_valid = 1'b0;
    write_entry = append_entry;
    write_word = {6'b0, new_spare_valid ? new_spare : 10'd0, append_index, append_time};
    splice_write = 1'b0;
    spill_write = 1'b0;
    if (append_valid) begin
      write_valid = 1'b1;
    end else if (link_state == LINK_WRITE) begin
      write_valid = 1'b1;
      write_entry = link_entry;
      write_word = {link_word[63:58], link_next, link_word[47:0]};
    end else if (link_write_now) begin
      write_valid = 1'b1;
      write_entry = link_entry;
      write_word = {read_word[63:58], link_next, read_word[47:0]};
    end else if (splice_found && !splice_empty && !refill_busy && (link_state == LINK_IDLE)) begin
      write_valid = 1'b1;
      splice_write = 1'b1;
      write_entry = tail[{1'b0, splice_channel}];
      write_word = {6'b0, stack_head, 48'b0};
    end else if ((cache_count >= 4'd7) && !refill_busy) begin
      write_valid = 1'b1;
      spill_write = 1'b1;
      write_entry = cache[cache_top];
      write_word = {6'b0, stack_head, 48'b0};
    end
  end

  // drain choice, earliest watermark bound first
  // A bound moves only when the heap takes the channel's record, so a channel
  // with two records on the way to the heap goes after all others, and of two
  // equal bounds the one with none on the way goes first. The pick is formed
  // over two cycles and read only while it is still ready. A channel whose
  // read is in the first stage still enters the first round, ranked with
  // those that have two records on the way, so that a channel draining alone
  // is read again as soon as its next head is known.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      drain_busy[c] = (drain_first && (read_channel_1 == c[3:0]))
                    || (drain_second && (read_channel_2 == c[3:0]));
      drain_ready_list[c] = (count[16 + c] != '0) && !blocked[c] && !drain_busy[c]
                          && !(marker_present && (marker_channel == c[3:0]));
      drain_queued[c] = (count[16 + c] != '0) && !blocked[c]
                      && !(marker_present && (marker_channel == c[3:0]));
      drain_started[c] = drain_first && (read_channel_1 == c[3:0]);
      drain_waiting[c] = drain_queued[c] && !drain_started[c];
      drain_leaving[c] = drain_busy[c] || (drain_enter && (drain_enter_channel == c[3:0]));
      rank[c] = {flight_two[c] || (flight_one[c] && drain_leaving[c]) || drain_started[c],
                 flight_one[c] || drain_leaving[c]};
      bound_of[c] = channel_bound[40*c +: 40];
    end
  end

  // first round, best of four in each group
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < 2; p++) begin
        pair_valid[g][p] = drain_queued[4*g + 2*p] || drain_queued[4*g + 2*p + 1];
        if (drain_queued[4*g + 2*p]
            && (!drain_queued[4*g + 2*p + 1]
                || !later(rank[4*g + 2*p], bound_of[4*g + 2*p],
                          rank[4*g + 2*p + 1], bound_of[4*g + 2*p + 1]))) begin
          pair_channel[g][p] = 4'(4*g + 2*p);
        end else begin
          pair_channel[g][p] = 4'(4*g + 2*p + 1);
        end
        pair_rank[g][p] = rank[pair_channel[g][p]];
        pair_time[g][p] = bound_of[pair_channel[g][p]];
      end
      pair_first[g] = pair_valid[g][0]
                    && (!pair_valid[g][1]
                        || !later(pair_rank[g][0], pair_time[g][0], pair_rank[g][1], pair_time[g][1]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        group_valid[g] <= 1'b0;
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_valid[g] <= pair_valid[g][0] || pair_valid[g][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_channel[g] <= pair_first[g] ? pair_channel[g][0] : pair_channel[g][1];
      group_rank[g] <= pair_first[g] ? pair_rank[g][0] : pair_rank[g][1];
      group_time[g] <= pair_first[g] ? pair_time[g][0] : pair_time[g][1];
    end
  end

  // second round, every pair of groups compared at once, once with all
  // ready groups and once without the channel read now, so that the read
  // selects between them at the end of the cycle
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_ready[0][g] = group_valid[g] && drain_waiting[group_channel[g]];
      group_ready[1][g] = group_ready[0][g] && (group_channel[g] != drain_pick);
      for (int h = 0; h < 4; h++) begin
        group_later[g][h] = (h > g) && later(group_rank[g], group_time[g], group_rank[h], group_time[h]);
      end
    end
    for (int r = 0; r < 2; r++) begin
      choice_valid[r] = 1'b0;
      choice[r] = group_channel[0];
      for (int g = 3; g >= 0; g--) begin
        group_best = group_ready[r][g];
        for (int h = 0; h < 4; h++) begin
          if (h < g) begin
            group_best = group_best && !(group_ready[r][h] && !group_later[h][g]);
          end else if (h > g) begin
            group_best = group_best && !(group_ready[r][h] && group_later[g][h]);
          end
        end
        if (group_best) begin
          choice_valid[r] = 1'b1;
          choice[r] = group_channel[g];
        end
      end
    end
    drain_next_valid = drain_issue ? choice_valid[1] : choice_valid[0];
    drain_next = drain_issue ? choice[1] : choice[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pick_valid <= 1'b0;
      drain_pick <= '0;
    end else begin
      drain_pick_valid <= drain_next_valid;
      drain_pick <= drain_next;
    end
  end

  assign issue_drain_found = drain_pick_valid & drain_ready_list[drain_pick];
  assign issue_drain_channel = drain_pick;

  // read issue: link, refill, drain; a refill and a drain may overlap, but
  // never two of one kind
  always_comb begin
    link_issue = 1'b0;
    refill_issue = 1'b0;
    drain_issue = 1'b0;
    issue_kind = READ_DRAIN;
    issue_channel = issue_drain_channel;
    issue_entry = head[{1'b1, issue_drain_channel}];
    if (!init_busy) begin
      if (link_state == LINK_READ) begin
        link_issue = !read_busy && !(write_valid && (write_entry[9] == link_entry[9]));
        issue_kind = READ_LINK;
        issue_entry = link_entry;
      end else if ((cache_count < 4'd6) && (stack_count != '0) && !refill_busy
                   && !splice_write && !spill_write) begin
        refill_issue = !(write_valid && (write_entry[9] == stack_head[9]));
        issue_kind = READ_REFILL;
        issue_entry = stack_head;
      end else if (issue_drain_found && drain_room && !concat_valid
                   && !link_start && (link_state == LINK_IDLE) && (cache_count <= 4'd6)) begin
        drain_issue = !(write_valid && (write_entry[9] == head[{1'b1, issue_drain_channel}][9]));
      end
    end
    issue_valid = link_issue | refill_issue | drain_issue;
  end

  // pool ports
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (init_busy) begin
        pool_enable[p] = 1'b1;
        pool_write[p] = 1'b1;
        pool_address[p] = init_address;
        pool_write_data[p] = {6'b0, p[0] ? {1'b1, init_address} + 10'd1 : {1'b0, init_address} + 10'd1, 48'b0};
      end else begin
        pool_write[p] = write_valid & (write_entry[9] == p[0]);
        pool_enable[p] = pool_write[p] | (issue_valid & (issue_entry[9] == p[0]));
        pool_address[p] = pool_write[p] ? write_entry[8:0] : issue_entry[8:0];
        pool_write_data[p] = write_word;
      end
    end
  end

  sram_512x64 u_pending_a (
    .clk          (clk),
    .shift_mode   (shift_mode),
    .enable       (pool_enable[0]),
    .write        (pool_write[0]),
    .address      (pool_address[0]),
    .write_data   (pool_write_data[0]),
    .read_data    (pool_read_data[0]),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_error   (bist_error[0])
  );

  sram_512x64 u_pending_b (
    .clk          (clk),
    .shift_mode   (shift_mode),
    .enable       (pool_enable[1]),
    .write        (pool_write[1]),
    .address      (pool_address[1]),
    .write_data   (pool_write_data[1]),
    .read_data    (pool_read_data[1]),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_error   (bist_error[1])
  );

  // cache pops and pushes
  always_comb begin
    pops = '0;
    if (append_valid) begin
      pops = {2'b0, append_pops};
    end else if (spill_write) begin
      pops = 4'd1;
    end
    push = drain_commit | refill_return;
    push_value = read_entry_2;
    cache_after_pop = cache_count - pops;
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= issue_valid;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_kind_1 <= issue_kind;
    read_channel_1 <= issue_channel;
    read_entry_1 <= issue_entry;
    read_kind_2 <= read_kind_1;
    read_channel_2 <= read_channel_1;
    read_entry_2 <= read_entry_1;
  end

  // list, free and link state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 32; l++) begin
        count[l] <= '0;
        spare_valid[l] <= 1'b0;
        head[l] <= '0;
        tail[l] <= '0;
        spare[l] <= '0;
      end
      waiting <= '0;
      cache_count <= '0;
      stack_head <= '0;
      stack_count <= '0;
      link_state <= LINK_IDLE;
      link_entry <= '0;
      link_next <= '0;
      flush_pending <= '0;
      blocked <= '0;
      for (int c = 0; c < 16; c++) begin
        segment_valid[c] <= 1'b0;
        segment_head[c] <= '0;
        segment_count[c] <= '0;
      end
      buffer_valid[0] <= 1'b0;
      buffer_valid[1] <= 1'b0;
      count_flush <= '0;
      init_busy <= 1'b0;
      init_address <= '0;
    end else if (init_start) begin
      for (int l = 0; l < 32; l++) begin
        count[l] <= '0;
        spare_valid[l] <= 1'b0;
      end
      waiting <= '0;
      cache_count <= '0;
      stack_head <= '0;
      stack_count <= 11'd1024;
      link_state <= LINK_IDLE;
      flush_pending <= '0;
      blocked <= '0;
      for (int c = 0; c < 16; c++) begin
        segment_valid[c] <= 1'b0;
      end
      buffer_valid[0] <= 1'b0;
      buffer_valid[1] <= 1'b0;
      count_flush <= '0;
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_address <= init_address + 9'd1;
      init_busy <= init_address != 9'd511;
    end else begin
      count_flush <= '0;

      // a drained head moves on; an append to the emptied list overrides it
      if (drain_commit) begin
        head[drain_list] <= link_drained ? link_next : segment_jump ? segment_head[read_channel_2] : read_word[57:48];
      end

      // append
      if (append_valid) begin
        if (append_count_before == '0) begin
          head[append_list] <= append_entry;
        end
        tail[append_list] <= append_entry;
        spare[append_list] <= new_spare;
        spare_valid[append_list] <= new_spare_valid;
        if (append_steal) begin
          spare_valid[steal_list] <= 1'b0;
        end
      end

      // concat
      if (concat_move) begin
        if (count[concat_closed] == '0) begin
          head[concat_closed] <= head[concat_open];
        end
        tail[concat_closed] <= tail[concat_open];
        spare[concat_closed] <= spare[concat_open];
        spare_valid[concat_closed] <= spare_valid[concat_open];
        spare[concat_open] <= spare[concat_closed];
        spare_valid[concat_open] <= spare_valid[concat_closed];
      end

      // link engine; a drain that takes the entry to relink ends the job,
      // and the list's new head is the entry the job would have linked
      case (link_state)
        LINK_IDLE: begin
          // the job's entries are loaded on every append or close, and the
          // job starts only when a relink is needed
          if (append_valid) begin
            link_entry <= tail[append_list];
            link_next <= append_entry;
          end else if (concat_valid) begin
            link_entry <= tail[concat_closed];
            link_next <= head[concat_open];
          end
          if (append_link || concat_link) begin
            link_state <= LINK_READ;
          end
        end
        LINK_READ: begin
          if (link_drained) begin
            link_state <= LINK_IDLE;
          end else if (link_issue) begin
            link_state <= LINK_WAIT;
          end
        end
        LINK_WAIT: begin
          if (link_drained) begin
            link_state <= LINK_IDLE;
          end else if (link_write_now) begin
            link_state <= LINK_IDLE;
          end else if (read_valid_2 && (read_kind_2 == READ_LINK)) begin
            link_state <= LINK_WRITE;
          end
        end
        default: begin
          if (!append_valid) begin
            link_state <= LINK_IDLE;
          end
        end
      endcase

      // drain issue and return
      for (int c = 0; c < 16; c++) begin
        if (resolved_event[c]) begin
          blocked[c] <= 1'b0;
        end else if (drain_return && !drain_ready && (read_channel_2 == c[3:0])) begin
          blocked[c] <= 1'b1;
        end
      end
      buffer_valid[0] <= drain_held_next != 2'd0;
      buffer_valid[1] <= drain_held_next == 2'd2;

      // refill return
      if (refill_return) begin
        stack_head <= read_word[57:48];
      end

      // flush splice
      flush_pending <= flush_pending | flush_request;
      if (splice_found && splice_empty) begin
        flush_pending[splice_channel] <= flush_request[splice_channel];
      end else if (splice_write) begin
        flush_pending[splice_channel] <= flush_request[splice_channel];
        stack_head <= head[{1'b0, splice_channel}];
        count_flush <= splice_count;
      end

      // spill
      if (spill_write) begin
        stack_head <= cache[cache_top];
      end

      // counts; a close, an append and a splice never meet on one list
      for (int l = 0; l < 32; l++) begin
        if ((concat_move && (concat_open == l[4:0])) || (splice_write && ({1'b0, splice_channel} == l[4:0]))) begin
          count[l] <= '0;
        end else if (concat_move && (concat_closed == l[4:0])) begin
          count[l] <= concat_total;
        end else begin
          count[l] <= count[l]
                    + {10'b0, append_valid && (append_list == l[4:0])}
                    - {10'b0, drain_commit && (drain_list == l[4:0])};
        end
      end
      for (int c = 0; c < 16; c++) begin
        if (concat_split && (concat_channel == c[3:0])) begin
          segment_valid[c] <= 1'b1;
          segment_head[c] <= head[{1'b0, c[3:0]}];
          segment_count[c] <= count[16 + c];
        end else if (drain_commit && (read_channel_2 == c[3:0]) && segment_valid[c]) begin
          segment_valid[c] <= !segment_jump;
          segment_count[c] <= segment_count[c] - 11'd1;
        end
      end
      waiting <= waiting
               + {10'b0, append_valid}
               - {10'b0, drain_commit}
               - (splice_write ? splice_count : 11'd0);
      stack_count <= stack_count
                   - {10'b0, refill_return}
                   + {10'b0, spill_write}
                   + (splice_write ? splice_count : 11'd0);
      cache_count <= cache_after_pop + {3'b0, push};
    end
  end

  // the link word is captured from the pool as it comes back
  always_ff @(posedge clk) begin
    if (read_valid_2 && (read_kind_2 == READ_LINK)) begin
      link_word <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CACHE_DEPTH; i++) begin
      if (push && (cache_after_pop == i[3:0])) begin
        cache[i] <= push_value;
      end
    end
  end

  // drain buffer, oldest in slot 0
  assign buffer_slot = buffer_valid[0] & ~drain_taken | buffer_valid[1];

  always_ff @(posedge clk) begin
    if (drain_taken) begin
      buffer_channel[0] <= buffer_channel[1];
      buffer_time[0] <= buffer_time[1];
      buffer_index[0] <= buffer_index[1];
    end
    if (drain_commit) begin
      buffer_channel[buffer_slot] <= read_channel_2;
      buffer_time[buffer_slot] <= read_word[39:0];
      buffer_index[buffer_slot] <= read_word[47:40];
    end
  end

  assign drain_valid = buffer_valid[0];
  assign drain_channel = buffer_channel[0];
  assign drain_time = buffer_time[0];
  assign drain_index = buffer_index[0];

  always_ff @(posedge clk) begin
    drain_enter_channel <= read_channel_2;
  end

  // the drain buffer covers the record for the watermark until the
  // in-flight count takes it over a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_enter <= 1'b0;
    end else begin
      drain_enter <= drain_commit;
    end
  end

  // status to the decode
  assign pool_full = (waiting + {10'b0, append_valid}) >= 11'd1024;
  // any append to a list without a spare holds the next record, so the
  // hold does not wait for the drain's return
  assign link_possible = (append_valid & ~append_reserved) | concat_link;
  assign pool_hold = init_busy | link_busy | link_possible | flush_busy
                   | (((stack_count != '0) | refill_busy)
                      & (cache_count < (append_valid ? 4'd4 : 4'd2)));
  assign pool_busy = init_busy | link_busy | link_possible | flush_busy;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      open_pending[c] = count[c] != '0;
      closed_pending[c] = (count[16 + c] != '0)
                        | (read_valid_1 & (read_kind_1 == READ_DRAIN) & (read_channel_1 == c[3:0]))
                        | (read_valid_2 & (read_kind_2 == READ_DRAIN) & (read_channel_2 == c[3:0]))
                        | (buffer_valid[0] & (buffer_channel[0] == c[3:0]))
                        | (buffer_valid[1] & (buffer_channel[1] == c[3:0]));
      closed_busy[c] = closed_pending[c]
                     | (append_valid & append_closed & (append_channel == c[3:0]))
                     | (concat_move & (concat_channel == c[3:0]));
    end
  end

endmodule
