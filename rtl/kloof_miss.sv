// Miss unit

module kloof_miss
  import kloof_pkg::*;
#(
  parameter int LOOKUPS = LOOKUPS_DEFAULT
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // T2: busy entries holding each slot's way
  input  logic [LOOKUPS-1:0][SET_W-1:0]      inflight_set,
  input  logic [LOOKUPS-1:0][WAY_W-1:0]      inflight_way,
  output logic [LOOKUPS-1:0][MISS_ENTRIES-1:0] inflight_match,

  // T2: busy entry of a missing line
  input  logic [LINE_W-1:0]                  search_line,
  input  logic [1:0]                         search_layout,
  output logic [MISS_ENTRIES-1:0]            search_match,
  output logic [WAY_W-1:0]                   search_way,

  // T2: free entry and allocation
  input  logic [MISS_ENTRIES-1:0]            offer_exclude,
  output logic                               offer_valid,
  output logic [MISS_ID_W-1:0]               offer_id,
  input  logic [LOOKUPS-1:0]                 alloc_valid,
  input  logic [LOOKUPS-1:0][MISS_ID_W-1:0]  alloc_id,
  input  logic [LOOKUPS-1:0][LINE_W-1:0]     alloc_line,
  input  logic [LOOKUPS-1:0][SET_W-1:0]      alloc_set,
  input  logic [LOOKUPS-1:0][WAY_W-1:0]      alloc_way,
  input  logic [1:0]                         alloc_layout,

  // north: line requests
  output logic                               l2_req_valid,
  input  logic                               l2_req_ready,
  output logic [LINE_W-1:0]                  l2_req_line,
  output logic [MISS_ID_W-1:0]               l2_req_id,

  // north: fill beats
  input  logic                               l2_fill_valid,
  input  logic [MISS_ID_W-1:0]               l2_fill_id,
  input  logic                               l2_fill_beat,
  input  logic [255:0]                       l2_fill_data,
  output logic                               l2_fill_credit,

  // data store
  output logic [MISS_ENTRIES-1:0]            miss_busy,
  output logic                               fill_wr_valid,
  output logic [SET_W-1:0]                   fill_wr_set,
  output logic [WAY_W-1:0]                   fill_wr_way,
  output logic                               fill_wr_beat,
  output logic [255:0]                       fill_wr_data,

  // core control
  input  logic                               ctl_clear_error,
  output logic                               fill_error,
  output logic                               miss_idle
);

  localparam int QUEUE_PTR_W = $clog2(MISS_ENTRIES);
  localparam int QUEUE_COUNT_W = QUEUE_PTR_W + 1;

  // allocation register
  logic                                    alloc_clk;
  logic [LOOKUPS-1:0]                      new_valid;
  logic [LOOKUPS-1:0][MISS_ID_W-1:0]       new_id;
  logic [LOOKUPS-1:0][LINE_W-1:0]          new_line;
  logic [LOOKUPS-1:0][SET_W-1:0]           new_set;
  logic [LOOKUPS-1:0][WAY_W-1:0]           new_way;
  logic [1:0]                              new_layout;
  logic [MISS_ENTRIES-1:0]                 new_mask;

  // miss table
  logic                                    table_clk;
  logic [MISS_ENTRIES-1:0][LINE_W-1:0]     entry_line;
  logic [MISS_ENTRIES-1:0][1:0]            entry_layout;
  logic [MISS_ENTRIES-1:0][SET_W-1:0]      entry_set;
  logic [MISS_ENTRIES-1:0][WAY_W-1:0]      entry_way;
  logic [MISS_ENTRIES-1:0][1:0]            entry_got;
  logic [MISS_ENTRIES-1:0]                 free;

  // request queue, in allocation order
  logic                                    queue_clk;
  logic [MISS_ENTRIES-1:0][MISS_ID_W-1:0]  queue_id;
  logic [QUEUE_PTR_W-1:0]                  queue_head;
  logic [QUEUE_PTR_W-1:0]                  queue_tail;
  logic [QUEUE_COUNT_W-1:0]                queue_count;
  logic [LOOKUPS-1:0][QUEUE_PTR_W-1:0]     push_slot;
  logic [QUEUE_COUNT_W-1:0]                push_count;
  logic                                    request_valid;
  logic                                    request_room;
  logic                                    request_take;
  logic [MISS_ID_W-1:0]                    request_id;
  logic                                    port_empty;

  // fill input register at the north edge
  logic                                    in_valid;
  logic [MISS_ID_W-1:0]                    in_id;
  logic                                    in_beat;
  logic [255:0]                            in_data;

  // fill buffer head and write stage
  logic                                    write_clk;
  logic                                    head_valid;
  logic [MISS_ID_W-1:0]                    head_id;
  logic                                    head_beat;
  logic [255:0]                            head_data;
  logic                                    head_take;
  logic                                    head_drop;
  logic                                    head_final;
  logic                                    buffer_empty;
  logic                                    fill_final;
  logic [MISS_ID_W-1:0]                    fill_id;

  kloof_icg u_alloc_icg (
    .clk         (clk),
    .enable      ((|alloc_valid) | rst),
    .test_enable (scan_en),
    .gclk        (alloc_clk)
  );

  kloof_icg u_table_icg (
    .clk         (clk),
    .enable      ((|new_valid) | head_take | fill_wr_valid | rst),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  kloof_icg u_queue_icg (
    .clk         (clk),
    .enable      ((|new_valid) | request_take | rst),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  kloof_icg u_write_icg (
    .clk         (clk),
    .enable      (head_valid | fill_wr_valid | rst),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // searches from T2
  always_comb begin
    search_way = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      search_match[e] = miss_busy[e]
                      & (entry_line[e] == search_line)
                      & (entry_layout[e] == search_layout);
      if (search_match[e]) begin
        search_way = entry_way[e];
      end
      for (int k = 0; k < LOOKUPS; k++) begin
        inflight_match[k][e] = miss_busy[e]
                             & (entry_set[e] == inflight_set[k])
                             & (entry_way[e] == inflight_way[k]);
      end
    end
  end

  // Allocations from T2 are registered before they reach the table. The
  // entries stay out of the offer meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid <= '0;
    end else begin
      new_valid <= alloc_valid;
    end
  end

  always_ff @(posedge alloc_clk) begin
    new_id <= alloc_id;
    new_line <= alloc_line;
    new_set <= alloc_set;
    new_way <= alloc_way;
    new_layout <= alloc_layout;
  end

  always_comb begin
    new_mask = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      if (new_valid[k]) begin
        new_mask[new_id[k]] = 1'b1;
      end
    end
  end

  // lowest free entry that T2 has not already claimed
  assign free = ~miss_busy & ~new_mask & ~offer_exclude;

  always_comb begin
    offer_valid = |free;
    offer_id = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        offer_id = MISS_ID_W'(e);
      end
    end
  end

  // Allocation, beats received and release. An entry turns idle in the
  // clock after its last beat is presented, when the data store writes it.
  always_ff @(posedge table_clk) begin
    if (rst) begin
      miss_busy <= '0;
      entry_got <= '0;
    end else begin
      if (fill_wr_valid & fill_final) begin
        miss_busy[fill_id] <= 1'b0;
      end
      if (head_take) begin
        entry_got[head_id][head_beat] <= 1'b1;
      end
      for (int k = 0; k < LOOKUPS; k++) begin
        if (new_valid[k]) begin
          miss_busy[new_id[k]] <= 1'b1;
          entry_got[new_id[k]] <= 2'b00;
        end
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int k = 0; k < LOOKUPS; k++) begin
      if (new_valid[k]) begin
        entry_line[new_id[k]] <= new_line[k];
        entry_layout[new_id[k]] <= new_layout;
        entry_set[new_id[k]] <= new_set[k];
        entry_way[new_id[k]] <= new_way[k];
      end
    end
  end

  // queue the requests of a group in slot order
  always_comb begin
    push_count = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      push_slot[k] = queue_tail + QUEUE_PTR_W'(push_count);
      push_count = push_count + QUEUE_COUNT_W'(new_valid[k]);
    end
  end

  assign request_valid = queue_count != '0;
  assign request_take = request_valid & request_room;
  assign request_id = queue_id[queue_head];

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + QUEUE_PTR_W'(request_take);
      queue_tail <= queue_tail + QUEUE_PTR_W'(push_count);
      queue_count <= queue_count + push_count - QUEUE_COUNT_W'(request_take);
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int k = 0; k < LOOKUPS; k++) begin
      if (new_valid[k]) begin
        queue_id[push_slot[k]] <= new_id[k];
      end
    end
  end

  kloof_miss_req u_req (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req_valid    (request_valid),
    .req_room     (request_room),
    .req_line     (entry_line[request_id]),
    .req_id       (request_id),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_line  (l2_req_line),
    .l2_req_id    (l2_req_id),
    .req_empty    (port_empty)
  );

  // Fill beats go straight into flops at the north edge. The valid flop is
  // held clear in reset, so beats that arrive then are dropped unseen.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= l2_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_id <= l2_fill_id;
    in_beat <= l2_fill_beat;
    in_data <= l2_fill_data;
  end

  kloof_miss_fill u_fill (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (in_valid),
    .push_id    (in_id),
    .push_beat  (in_beat),
    .push_data  (in_data),
    .head_valid (head_valid),
    .head_id    (head_id),
    .head_beat  (head_beat),
    .head_data  (head_data),
    .fill_empty (buffer_empty)
  );

  // A beat for an idle entry, or one already received, is dropped.
  assign head_take = head_valid & miss_busy[head_id] & ~entry_got[head_id][head_beat];
  assign head_drop = head_valid & ~head_take;
  assign head_final = entry_got[head_id][~head_beat];

  always_ff @(posedge write_clk) begin
    if (rst) begin
      fill_wr_valid <= 1'b0;
    end else begin
      fill_wr_valid <= head_take;
    end
  end

  always_ff @(posedge write_clk) begin
    if (head_take) begin
      fill_wr_set <= entry_set[head_id];
      fill_wr_way <= entry_way[head_id];
      fill_wr_beat <= head_beat;
      fill_wr_data <= head_data;
      fill_id <= head_id;
      fill_final <= head_final;
    end
  end

  // a credit for every beat that leaves the buffer, and the sticky error
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_fill_credit <= 1'b0;
      fill_error <= 1'b0;
    end else begin
      l2_fill_credit <= head_valid;
      fill_error <= (fill_error & ~ctl_clear_error) | head_drop;
    end
  end

  assign miss_idle = ~(|miss_busy) & ~(|new_valid) & (queue_count == '0) & port_empty & ~in_valid & buffer_empty & ~fill_wr_valid;

endmodule
