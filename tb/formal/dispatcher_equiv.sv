module dispatcher_equiv
  import kk_pkg::*, dispatch_pkg::*;
(
  input logic clk,
  input logic reset_request,
  input logic descriptor_valid,
  input descriptor_t descriptor,
  input logic [ENGINES-1:0] job_ready,
  input logic [ENGINES-1:0][1:0] half_busy_bits,
  input logic copy_job_ready,
  input logic error_verdict_ready,
  input logic store_done_valid,
  input logic [2:0] store_done_engine,
  input logic [LINE_BITS-1:0] store_done_line,
  input logic mover_request_ready,
  input logic mover_response_valid,
  input mover_response_t mover_response,
  input logic mover_restarted,
  input logic dispatch_enable
);

  // reset in the first cycle, then whenever asked
  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) started <= 1'b1;
  assign reset = !started || reset_request;

  logic [1:0] half_busy [ENGINES];

  always_comb
    for (int e = 0; e < ENGINES; e++) half_busy[e] = half_busy_bits[e];

  typedef struct packed {
    logic descriptor_ready;
    logic [ENGINES-1:0] job_valid;
    engine_job_t job;
    logic copy_job_valid;
    copy_job_t copy_job;
    logic error_verdict_valid;
    verdict_t error_verdict;
    logic mover_request_valid;
    mover_request_t mover_request;
    logic mover_response_ready;
    logic window_empty;
    logic ready;
  } ports_t;

  ports_t updated_ports, reference_ports;

  dispatcher updated (
    .clk, .reset, .descriptor_valid, .descriptor,
    .descriptor_ready(updated_ports.descriptor_ready),
    .job_valid(updated_ports.job_valid),
    .job(updated_ports.job),
    .job_ready, .half_busy,
    .copy_job_valid(updated_ports.copy_job_valid),
    .copy_job(updated_ports.copy_job),
    .copy_job_ready,
    .error_verdict_valid(updated_ports.error_verdict_valid),
    .error_verdict(updated_ports.error_verdict),
    .error_verdict_ready, .store_done_valid, .store_done_engine, .store_done_line,
    .mover_request_valid(updated_ports.mover_request_valid),
    .mover_request(updated_ports.mover_request),
    .mover_request_ready, .mover_response_valid, .mover_response,
    .mover_response_ready(updated_ports.mover_response_ready),
    .mover_restarted, .dispatch_enable,
    .window_empty(updated_ports.window_empty),
    .ready(updated_ports.ready)
  );

  dispatcher_reference reference (
    .clk, .reset, .descriptor_valid, .descriptor,
    .descriptor_ready(reference_ports.descriptor_ready),
    .job_valid(reference_ports.job_valid),
    .job(reference_ports.job),
    .job_ready, .half_busy,
    .copy_job_valid(reference_ports.copy_job_valid),
    .copy_job(reference_ports.copy_job),
    .copy_job_ready,
    .error_verdict_valid(reference_ports.error_verdict_valid),
    .error_verdict(reference_ports.error_verdict),
    .error_verdict_ready, .store_done_valid, .store_done_engine, .store_done_line,
    .mover_request_valid(reference_ports.mover_request_valid),
    .mover_request(reference_ports.mover_request),
    .mover_request_ready, .mover_response_valid, .mover_response,
    .mover_response_ready(reference_ports.mover_response_ready),
    .mover_restarted, .dispatch_enable,
    .window_empty(reference_ports.window_empty),
    .ready(reference_ports.ready)
  );

  // An engine reports a store done only for a job it has accepted, because the
  // dispatcher pops its tracked job then and a pop of an empty list is undefined.
  logic [ENGINES-1:0][2:0] outstanding;

  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++)
      if (reset) outstanding[e] <= '0;
      else outstanding[e] <= outstanding[e] + 3'(reference_ports.job_valid[e] && job_ready[e])
        - 3'(store_done_valid && store_done_engine == 3'(e));

  always_comb
    if (started && !reset && store_done_valid) assume (outstanding[store_done_engine] != '0);

  // data fields are compared while they are valid
  always_comb
    if (started) begin
      assert (updated_ports.descriptor_ready == reference_ports.descriptor_ready);
      assert (updated_ports.job_valid == reference_ports.job_valid);
      if (|reference_ports.job_valid) assert (updated_ports.job == reference_ports.job);
      assert (updated_ports.copy_job_valid == reference_ports.copy_job_valid);
      if (reference_ports.copy_job_valid) assert (updated_ports.copy_job == reference_ports.copy_job);
      assert (updated_ports.error_verdict_valid == reference_ports.error_verdict_valid);
      if (reference_ports.error_verdict_valid)
        assert (updated_ports.error_verdict == reference_ports.error_verdict);
      assert (updated_ports.mover_request_valid == reference_ports.mover_request_valid);
      if (reference_ports.mover_request_valid)
        assert (updated_ports.mover_request == reference_ports.mover_request);
      assert (updated_ports.mover_response_ready == reference_ports.mover_response_ready);
      assert (updated_ports.window_empty == reference_ports.window_empty);
      assert (updated_ports.ready == reference_ports.ready);
    end

  // depth of a full window
  always_comb
    if (started) cover (&reference.valid);

endmodule
