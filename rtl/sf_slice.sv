// Snoop filter slice

module sf_slice
  import sf_pkg::*;
#(
  parameter int PUB_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [2:0]            req_core,
  input  logic [REQ_BITS-1:0]   req_data,
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [RES_BITS-1:0]   res_data,
  input  logic                  ctl_enable,
  input  logic                  ctl_clear_log,
  input  logic                  ctl_clear_count,
  input  logic                  ctl_inject,
  output logic                  stat_ready,
  output logic [LOG_BITS-1:0]   stat_log,
  output logic [COUNT_BITS-1:0] stat_count,
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  localparam int RESULT_DEPTH = 4;

  logic                                slice_rst_n;
  logic                                clearing;
  logic [5:0]                          clear_address;

  logic                                head_valid;
  logic [2:0]                          head_core;
  logic [ADDR_BITS-1:0]                head_line_addr;
  logic [2:0]                          head_opcode;
  logic [2:0]                          head_way;
  logic [PTAG_BITS-1:0]                head_ptag;

  logic                                read_issue;
  logic                                pub_write;
  logic [MACROS-1:0]                   sram_enable;
  logic [MACROS-1:0]                   sram_write;
  logic [5:0]                          sram_address;
  logic [WORD_BITS-1:0]                sram_write_data;
  logic [MACROS-1:0][WORD_BITS-1:0]    read_word;

  logic                                stage_valid;
  logic [2:0]                          stage_core;
  logic [ADDR_BITS-1:0]                stage_line_addr;
  logic [2:0]                          stage_opcode;
  logic [PTAG_BITS-1:0]                stage_ptag;
  logic [CORES-1:0]                    stage_others;
  logic                                stage_disabled;
  logic                                stage_fill;
  logic                                stage_evict;
  logic                                stage_may_update;
  logic                                stage_reserved;
  logic [MACROS-1:0]                   stage_macro;
  logic [2*WAYS-1:0]                   stage_entry;
  logic [MACROS-1:0][PUB_DEPTH-1:0]    stage_forward;
  logic [MACROS-1:0]                   stage_forward_read;

  logic [MACROS-1:0][PUB_DEPTH-1:0]    forward;
  logic [MACROS-1:0]                   forward_read;
  logic [PUB_DEPTH-1:0][WORD_BITS-1:0] pub_word;
  logic [$clog2(PUB_DEPTH+1)-1:0]      pub_count;
  logic                                oldest_valid;
  logic [5:0]                          oldest_set;
  logic [1:0]                          oldest_macro;
  logic [WORD_BITS-1:0]                oldest_word;

  logic [MACROS-1:0][2*WAYS-1:0]       read_fail;
  logic [MACROS-1:0][2*WAYS-1:0]       read_tag_hit;
  logic [PUB_DEPTH-1:0][2*WAYS-1:0]    slot_fail;
  logic [PUB_DEPTH-1:0][2*WAYS-1:0]    slot_tag_hit;
  logic [MACROS-1:0][2*WAYS-1:0]       forward_fail;
  logic [MACROS-1:0][2*WAYS-1:0]       forward_tag_hit;
  logic [1:0][WORD_BITS-1:0]           channel_word;
  logic [PUB_DEPTH-1:0]                requester_forward;
  logic [WORD_BITS-1:0]                forward_word;
  logic [WORD_BITS-1:0]                requester_word;

  logic [CORES-1:0]                    read_present;
  logic [MACROS-1:0]                   read_extra;
  logic [MACROS-1:0]                   read_fail_any;
  logic [MACROS-1:0][3:0]              read_fail_first;
  logic [MACROS-1:0]                   read_requester_hit;
  logic [CORES-1:0]                    forward_present;
  logic [MACROS-1:0]                   forward_extra;
  logic [MACROS-1:0]                   forward_fail_any;
  logic [MACROS-1:0][3:0]              forward_fail_first;
  logic [MACROS-1:0]                   forward_requester_hit;
  logic [CORES-1:0]                    present;
  logic [MACROS-1:0]                   extra;
  logic [MACROS-1:0]                   fail_any;
  logic [MACROS-1:0][3:0]              fail_first;
  logic [MACROS-1:0]                   requester_hit;

  logic [RES_BITS-1:0]                 result;
  logic                                event_fail;
  logic                                event_extra;
  logic [5:0]                          event_index;
  logic [RESULT_DEPTH-1:0]             result_occupied;

  // Register the reset again. Every clock gate also opens while it is low, because a
  // synchronous reset cannot reach a register whose clock is stopped.
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // Tie off the scan outputs, since the chains are stitched after synthesis
  assign scan_out = '0;

  sf_clear u_clear (
    .clk(clk),
    .rst_n(slice_rst_n),
    .clearing(clearing),
    .clear_address(clear_address),
    .stat_ready(stat_ready)
  );

  sf_slice_input u_input (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .accept(stat_ready),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_core(req_core),
    .req_data(req_data),
    .head_pop(read_issue),
    .head_valid(head_valid),
    .head_core(head_core),
    .head_line_addr(head_line_addr),
    .head_opcode(head_opcode),
    .head_way(head_way),
    .head_ptag(head_ptag)
  );

  sf_port_control #(
    .PUB_DEPTH(PUB_DEPTH),
    .RESULT_DEPTH(RESULT_DEPTH)
  ) u_port_control (
    .clearing(clearing),
    .clear_address(clear_address),
    .head_valid(head_valid),
    .head_opcode(head_opcode),
    .head_set(head_line_addr[8:3]),
    .stage_valid(stage_valid),
    .stage_may_update(stage_may_update),
    .pub_count(pub_count),
    .oldest_valid(oldest_valid),
    .oldest_set(oldest_set),
    .oldest_macro(oldest_macro),
    .oldest_word(oldest_word),
    .result_occupied(result_occupied),
    .read_issue(read_issue),
    .pub_write(pub_write),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data)
  );

  // Hold cores 2m and 2m+1 in macro m
  sf_sram_64x256 u_sram_0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(read_word[0])
  );

  sf_sram_64x256 u_sram_1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(read_word[1])
  );

  sf_sram_64x256 u_sram_2 (
    .clk(clk),
    .enable(sram_enable[2]),
    .write(sram_write[2]),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(read_word[2])
  );

  sf_sram_64x256 u_sram_3 (
    .clk(clk),
    .enable(sram_enable[3]),
    .write(sram_write[3]),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(read_word[3])
  );

  sf_compare_stage #(
    .PUB_DEPTH(PUB_DEPTH)
  ) u_compare_stage (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .read_issue(read_issue),
    .ctl_enable(ctl_enable),
    .head_core(head_core),
    .head_line_addr(head_line_addr),
    .head_opcode(head_opcode),
    .head_way(head_way),
    .head_ptag(head_ptag),
    .forward(forward),
    .forward_read(forward_read),
    .stage_valid(stage_valid),
    .stage_core(stage_core),
    .stage_line_addr(stage_line_addr),
    .stage_opcode(stage_opcode),
    .stage_ptag(stage_ptag),
    .stage_others(stage_others),
    .stage_disabled(stage_disabled),
    .stage_fill(stage_fill),
    .stage_evict(stage_evict),
    .stage_may_update(stage_may_update),
    .stage_reserved(stage_reserved),
    .stage_macro(stage_macro),
    .stage_entry(stage_entry),
    .stage_forward(stage_forward),
    .stage_forward_read(stage_forward_read)
  );

  sf_pub #(
    .PUB_DEPTH(PUB_DEPTH)
  ) u_pub (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .ctl_inject(ctl_inject),
    .head_set(head_line_addr[8:3]),
    .stage_valid(stage_valid),
    .stage_fill(stage_fill),
    .stage_evict(stage_evict),
    .stage_may_update(stage_may_update),
    .stage_macro_index(stage_core[2:1]),
    .stage_set(stage_line_addr[8:3]),
    .stage_ptag(stage_ptag),
    .stage_macro(stage_macro),
    .stage_entry(stage_entry),
    .requester_word(requester_word),
    .requester_hit(requester_hit),
    .pub_write(pub_write),
    .forward(forward),
    .forward_read(forward_read),
    .pub_word(pub_word),
    .pub_count(pub_count),
    .oldest_valid(oldest_valid),
    .oldest_set(oldest_set),
    .oldest_macro(oldest_macro),
    .oldest_word(oldest_word)
  );

  // Look up each macro's word beside it
  // Check the entries at the macros
  // Each channel checks the words of its own two macros, so that only the checks' results leave it.
  for (genvar m = 0; m < MACROS; m++) begin : g_read
    sf_entry_check u_check (
      .word(read_word[m]),
      .ptag(stage_ptag),
      .fail(read_fail[m]),
      .tag_hit(read_tag_hit[m])
    );

    sf_lookup u_lookup (
      .fail(read_fail[m]),
      .tag_hit(read_tag_hit[m]),
      .others(stage_others[2*m +: 2]),
      .disabled(stage_disabled),
      .requester(stage_macro[m]),
      .entry_select(stage_entry),
      .present(read_present[2*m +: 2]),
      .extra(read_extra[m]),
      .fail_any(read_fail_any[m]),
      .fail_first(read_fail_first[m]),
      .requester_hit(read_requester_hit[m])
    );
  end

  // Check the entries of the held words
  // The PUB's words are checked beside it and only the checks are forwarded, so that the held words do
  // not cross the macro row to the channels. A macro's forward selects are one-hot or zero, and its
  // read select is set exactly when they are zero.
  for (genvar k = 0; k < PUB_DEPTH; k++) begin : g_slot
    sf_entry_check u_check (
      .word(pub_word[k]),
      .ptag(stage_ptag),
      .fail(slot_fail[k]),
      .tag_hit(slot_tag_hit[k])
    );
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_forward
    always_comb begin
      forward_fail[m] = '0;
      forward_tag_hit[m] = '0;
      for (int k = 0; k < PUB_DEPTH; k++) begin
        forward_fail[m] = forward_fail[m] | ({2*WAYS{stage_forward[m][k]}} & slot_fail[k]);
        forward_tag_hit[m] = forward_tag_hit[m] | ({2*WAYS{stage_forward[m][k]}} & slot_tag_hit[k]);
      end
    end

    sf_lookup u_lookup (
      .fail(forward_fail[m]),
      .tag_hit(forward_tag_hit[m]),
      .others(stage_others[2*m +: 2]),
      .disabled(stage_disabled),
      .requester(stage_macro[m]),
      .entry_select(stage_entry),
      .present(forward_present[2*m +: 2]),
      .extra(forward_extra[m]),
      .fail_any(forward_fail_any[m]),
      .fail_first(forward_fail_first[m]),
      .requester_hit(forward_requester_hit[m])
    );

    // Take the read's results or the youngest held word's
    assign present[2*m +: 2] = stage_forward_read[m] ? read_present[2*m +: 2] : forward_present[2*m +: 2];
    assign extra[m] = stage_forward_read[m] ? read_extra[m] : forward_extra[m];
    assign fail_any[m] = stage_forward_read[m] ? read_fail_any[m] : forward_fail_any[m];
    assign fail_first[m] = stage_forward_read[m] ? read_fail_first[m] : forward_fail_first[m];
    assign requester_hit[m] = stage_forward_read[m] ? read_requester_hit[m] : forward_requester_hit[m];
  end

  // Build the requester's merged word
  // Each channel selects its macros' read words first, so that one word leaves each channel.
  for (genvar c = 0; c < 2; c++) begin : g_channel
    assign channel_word[c] =
        ({WORD_BITS{stage_macro[2*c] & stage_forward_read[2*c]}} & read_word[2*c]) |
        ({WORD_BITS{stage_macro[2*c+1] & stage_forward_read[2*c+1]}} & read_word[2*c+1]);
  end

  for (genvar k = 0; k < PUB_DEPTH; k++) begin : g_requester_forward
    logic [MACROS-1:0] macro_forward;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      assign macro_forward[m] = stage_forward[m][k];
    end

    assign requester_forward[k] = |(stage_macro & macro_forward);
  end

  always_comb begin
    forward_word = '0;
    for (int k = 0; k < PUB_DEPTH; k++) begin
      forward_word = forward_word | ({WORD_BITS{requester_forward[k]}} & pub_word[k]);
    end
  end

  assign requester_word = channel_word[0] | channel_word[1] | forward_word;

  sf_result u_result (
    .stage_valid(stage_valid),
    .stage_line_addr(stage_line_addr),
    .stage_core(stage_core),
    .stage_opcode(stage_opcode),
    .stage_reserved(stage_reserved),
    .present(present),
    .extra(extra),
    .fail_any(fail_any),
    .fail_first(fail_first),
    .result(result),
    .event_fail(event_fail),
    .event_extra(event_extra),
    .event_index(event_index)
  );

  // Reset the result queue from the top's reset register, one edge ahead of the rest of the slice,
  // so that res_valid falls without a gate between the reset and the port.
  sf_result_queue #(
    .DEPTH(RESULT_DEPTH)
  ) u_result_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stage_valid),
    .push_data(result),
    .occupied(result_occupied),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  sf_status u_status (
    .clk(clk),
    .rst_n(slice_rst_n),
    .event_fail(event_fail),
    .event_extra(event_extra),
    .event_set(stage_line_addr[8:3]),
    .event_index(event_index),
    .ctl_clear_log(ctl_clear_log),
    .ctl_clear_count(ctl_clear_count),
    .stat_log(stat_log),
    .stat_count(stat_count)
  );

endmodule
