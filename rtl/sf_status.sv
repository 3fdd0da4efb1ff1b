// Parity log and extra-snoop counter

module sf_status
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  event_fail,
  input  logic                  event_extra,
  input  logic [5:0]            event_set,
  input  logic [5:0]            event_index,
  input  logic                  ctl_clear_log,
  input  logic                  ctl_clear_count,
  output logic [LOG_BITS-1:0]   stat_log,
  output logic [COUNT_BITS-1:0] stat_count
);

  logic                  fail_seen;
  logic                  extra_seen;
  logic [5:0]            fail_set;
  logic [5:0]            fail_index;
  logic [5:0]            log_set;
  logic [5:0]            log_index;
  logic                  log_valid;
  logic                  log_overflow;
  logic                  valid_kept;
  logic                  overflow_kept;
  logic [COUNT_BITS-1:0] count_kept;

  // Register the lookup's events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_seen <= 1'b0;
      extra_seen <= 1'b0;
    end else begin
      fail_seen <= event_fail;
      extra_seen <= event_extra;
    end
  end

  always_ff @(posedge clk) begin
    if (event_fail) begin
      fail_set <= event_set;
      fail_index <= event_index;
    end
  end

  // Apply a clear before the new event
  assign valid_kept = log_valid & ~ctl_clear_log;
  assign overflow_kept = log_overflow & ~ctl_clear_log;
  assign count_kept = ctl_clear_count ? '0 : stat_count;

  // Log the first failing entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_set <= '0;
      log_index <= '0;
      log_valid <= 1'b0;
      log_overflow <= 1'b0;
    end else if (fail_seen && !valid_kept) begin
      log_set <= fail_set;
      log_index <= fail_index;
      log_valid <= 1'b1;
      log_overflow <= 1'b0;
    end else begin
      log_valid <= valid_kept;
      log_overflow <= overflow_kept | fail_seen;
    end
  end

  // Count extra snoops, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_count <= '0;
    end else if (extra_seen && count_kept != '1) begin
      stat_count <= count_kept + 1'b1;
    end else begin
      stat_count <= count_kept;
    end
  end

  assign stat_log = {log_overflow, log_valid, log_index[2:0], log_index[5:3], log_set};

endmodule
