// Handshakes between the APB clock and the core clock. Start and done are
// four-phase request and acknowledge pairs; each reset raises a notice that
// stays up until the other side acknowledges it, and a notice in either
// direction returns both ends of both pairs to idle. The descriptor is held
// data: the core copies it when it first sees the request and keeps the copy
// only if the request is still up three cycles later, which is longer than the
// synchronizer takes to show an APB reset that cleared the registers.
module cdc (
  input  logic       pclk,
  input  logic       apb_rst_n,
  input  logic       clk,
  input  logic       core_rst_n,

  // APB side
  input  logic       apb_start,
  output logic       apb_pending,
  output logic       apb_reset_active,
  output logic       apb_core_reset,
  output logic       apb_done,
  output logic [1:0] apb_done_error,

  // core side
  input  logic       core_start_allowed,
  output logic       core_start_capture,
  output logic       core_start_commit,
  output logic       core_done_ready,
  input  logic       core_done,
  input  logic [1:0] core_done_error,
  output logic       core_apb_reset
);

  logic       start_request;
  logic       start_acknowledge;
  logic       done_request;
  logic       done_acknowledge;
  logic       core_notice;
  logic       core_notice_acknowledge;
  logic       apb_notice;
  logic       apb_notice_acknowledge;
  logic [1:0] done_error;

  // synchronized into the APB clock
  logic start_acknowledge_seen;
  logic done_request_seen;
  logic core_notice_seen;
  logic apb_notice_acknowledge_seen;

  synchronizer u_sync_start_acknowledge (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (start_acknowledge),
    .sync_out (start_acknowledge_seen)
  );

  synchronizer u_sync_done_request (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (done_request),
    .sync_out (done_request_seen)
  );

  synchronizer u_sync_core_notice (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (core_notice),
    .sync_out (core_notice_seen)
  );

  synchronizer u_sync_apb_notice_acknowledge (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (apb_notice_acknowledge),
    .sync_out (apb_notice_acknowledge_seen)
  );

  // synchronized into the core clock
  logic start_request_seen;
  logic done_acknowledge_seen;
  logic apb_notice_seen;
  logic core_notice_acknowledge_seen;

  synchronizer u_sync_start_request (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (start_request),
    .sync_out (start_request_seen)
  );

  synchronizer u_sync_done_acknowledge (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (done_acknowledge),
    .sync_out (done_acknowledge_seen)
  );

  synchronizer u_sync_apb_notice (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (apb_notice),
    .sync_out (apb_notice_seen)
  );

  synchronizer u_sync_core_notice_acknowledge (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (core_notice_acknowledge),
    .sync_out (core_notice_acknowledge_seen)
  );

  // APB side
  logic apb_quiet;

  assign apb_reset_active = apb_notice || apb_notice_acknowledge_seen || core_notice_seen || core_notice_acknowledge;
  assign apb_quiet = !apb_reset_active;
  assign apb_pending = (start_request || start_acknowledge_seen) && apb_quiet;
  assign apb_core_reset = core_notice_seen;
  assign apb_done = done_request_seen && !done_acknowledge && apb_quiet;
  assign apb_done_error = done_error;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      start_request <= 1'b0;
      done_acknowledge <= 1'b0;
      apb_notice <= 1'b1;
      core_notice_acknowledge <= 1'b0;
    end else begin
      if (core_notice_seen || start_acknowledge_seen) begin
        start_request <= 1'b0;
      end else if (apb_start) begin
        start_request <= 1'b1;
      end

      if (core_notice_seen || !done_request_seen) begin
        done_acknowledge <= 1'b0;
      end else if (apb_done) begin
        done_acknowledge <= 1'b1;
      end

      if (apb_notice_acknowledge_seen) begin
        apb_notice <= 1'b0;
      end

      core_notice_acknowledge <= core_notice_seen;
    end
  end

  // core side
  logic       core_quiet;
  logic [1:0] confirm_count;
  logic       request_steady;

  assign core_quiet = !core_notice && !core_notice_acknowledge_seen && !apb_notice_seen && !apb_notice_acknowledge;
  assign request_steady = start_request_seen && core_quiet;
  assign core_start_capture = request_steady && !start_acknowledge && core_start_allowed && confirm_count == 2'd0;
  assign core_start_commit = request_steady && confirm_count == 2'd3;
  assign core_done_ready = !done_request && !done_acknowledge_seen && core_quiet;
  assign core_apb_reset = apb_notice_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_acknowledge <= 1'b0;
      confirm_count <= '0;
      done_request <= 1'b0;
      core_notice <= 1'b1;
      apb_notice_acknowledge <= 1'b0;
    end else begin
      if (apb_notice_seen || !start_request_seen) begin
        start_acknowledge <= 1'b0;
      end else if (core_start_commit) begin
        start_acknowledge <= 1'b1;
      end

      if (!request_steady || core_start_commit) begin
        confirm_count <= '0;
      end else if (core_start_capture || confirm_count != 2'd0) begin
        confirm_count <= confirm_count + 2'd1;
      end

      if (apb_notice_seen || done_acknowledge_seen) begin
        done_request <= 1'b0;
      end else if (core_done) begin
        done_request <= 1'b1;
      end

      if (core_notice_acknowledge_seen) begin
        core_notice <= 1'b0;
      end

      apb_notice_acknowledge <= apb_notice_seen;
    end
  end

  // held with the done request; the APB side reads it only while the request is up
  always_ff @(posedge clk) begin
    if (core_done) begin
      done_error <= core_done_error;
    end
  end

endmodule
