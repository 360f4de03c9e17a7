module kk_core
  import kk_pkg::*;
(
  input  logic clk,
  input  logic [CORE_UNITS-1:0] reset,

  input  logic descriptor_valid,
  input  descriptor_t descriptor,
  output logic descriptor_ready,

  output logic ingress_read_enable,
  output logic [BLOCK_BITS-1:0] ingress_read_block,
  output logic [2:0] ingress_read_dword,
  input  logic [63:0] ingress_read_data,
  output logic [BLOCK_BITS-1:0] ingress_link_block,
  input  logic [BLOCK_BITS-1:0] ingress_link_next,
  output logic ingress_release_valid,
  output logic [BLOCK_BITS-1:0] ingress_release_block,
  output logic ingress_rebuild,
  input  logic ingress_rebuild_done,

  output logic release_valid,
  output verdict_t release_verdict,
  input  logic release_ready,
  output logic [15:0] slots_released,

  output logic mover_request_valid,
  output mover_request_t mover_request,
  input  logic mover_request_ready,
  input  logic mover_response_valid,
  input  mover_response_t mover_response,
  output logic mover_response_ready,
  input  logic mover_restarted,
  output logic flush,

  input  logic sdram_clk,
  input  logic sdram_reset,
  input  logic port_b_enable,
  input  logic port_b_write,
  input  logic [11:0] port_b_address,
  input  logic [287:0] port_b_write_data,
  output logic [287:0] port_b_read_data,
  output logic corrected_event,
  output logic uncorrectable_event,
  input  logic inject_request,
  input  logic [22:0] inject_setting,
  output logic inject_done,

  input  logic config_write,
  input  logic [9:0] config_address,
  input  logic [31:0] config_data,
  input  logic [31:0] generation,
  input  logic commit_stop,
  output logic engines_idle,
  output logic generation_advance,

  input  logic link_restart,
  input  logic link_trained,
  output logic core_restart_done
);

  // restart sequencer
  typedef enum logic [2:0] {
    DRAIN,
    FLUSH,
    REBUILD,
    ADVANCE,
    DONE,
    RUN
  } restart_state_t;

  restart_state_t restart_state;
  logic [3:0] flush_count;
  logic dispatcher_ready;
  logic [ENGINES-1:0] engine_idle;
  logic sequencer_reset;

  assign engines_idle = &engine_idle;
  assign sequencer_reset = reset[ENGINES];

  // a job taken in the last cycle of dispatch reaches its engine two cycles
  // later and pulls engines_idle low a cycle after that, so the drain counts
  // out the same settle wait as a commit before it trusts engines_idle
  localparam logic [3:0] DRAIN_SETTLE = 4'd8;

  always_ff @(posedge clk)
    if (sequencer_reset) begin
      restart_state <= DRAIN;
      flush_count <= '0;
    end else begin
      case (restart_state)
        DRAIN:
          if (flush_count != DRAIN_SETTLE) flush_count <= flush_count + 1'b1;
          else if (engines_idle) begin
            restart_state <= FLUSH;
            flush_count <= '0;
          end
        FLUSH: begin
          flush_count <= flush_count + 1'b1;
          if (&flush_count) restart_state <= REBUILD;
        end
        REBUILD:
          if (ingress_rebuild_done && dispatcher_ready) restart_state <= ADVANCE;
        ADVANCE:
          restart_state <= DONE;
        DONE:
          if (!link_restart) restart_state <= RUN;
        RUN:
          if (link_restart) begin
            restart_state <= DRAIN;
            flush_count <= '0;
          end
        default:
          restart_state <= DRAIN;
      endcase
    end

  // registered, because the flush also drives reset synchronizers in the
  // context store
  always_ff @(posedge clk)
    if (sequencer_reset) flush <= 1'b0;
    else flush <= restart_state == FLUSH;

  // unit resets: dispatcher, copier, cache and reorder buffer
  // The flush is built again beside each reset copy, and kept, for the same
  // reason as the copies.
  localparam int FLUSHED = 4;
  logic [FLUSHED-1:0] unit_flush, unit_reset;

  for (genvar unit = 0; unit < FLUSHED; unit++) begin : flush_copy
    (* keep *)
    always_ff @(posedge clk)
      if (reset[ENGINES+1+unit]) unit_flush[unit] <= 1'b0;
      else unit_flush[unit] <= restart_state == FLUSH;

    assign unit_reset[unit] = reset[ENGINES+1+unit] | unit_flush[unit];
  end

  assign ingress_rebuild = restart_state == REBUILD;

  // A core reset while the link restarts runs the sequence again, and a link
  // fault before the receiver has trained again restarts it once more. Both
  // join the restart under way, so the generation advances once until the
  // receiver has trained. No packet is dispatched in that time, so no context
  // of the advanced generation exists yet. The flag has no reset, because the
  // core reset is one of the events that join.
  /* verilator lint_off PROCASSINIT */
  logic generation_advanced = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (link_trained) generation_advanced <= 1'b0;
    else if (restart_state == ADVANCE) generation_advanced <= 1'b1;

  assign generation_advance = restart_state == ADVANCE && !generation_advanced;
  assign core_restart_done = restart_state == DONE;

  // rule image chain
  // Each engine takes the rule image from the previous one's register stage.
  // Identical copies fed from one bus would be merged by synthesis into a
  // single set of flip-flops shared by all eight loops.
  logic config_write_stage [ENGINES];
  logic [9:0] config_address_stage [ENGINES];
  logic [31:0] config_data_stage [ENGINES];

  for (genvar index = 0; index < ENGINES; index++) begin : config_chain
    always_ff @(posedge clk)
      if (index == 0) begin
        config_write_stage[index] <= config_write;
        config_address_stage[index] <= config_address;
        config_data_stage[index] <= config_data;
      end else begin
        config_write_stage[index] <= config_write_stage[index-1];
        config_address_stage[index] <= config_address_stage[index-1];
        config_data_stage[index] <= config_data_stage[index-1];
      end
  end

  // dispatch stays off until the last engine has its image
  logic [4:0] commit_settle;
  logic commit_hold;

  always_ff @(posedge clk)
    if (sequencer_reset) commit_settle <= '0;
    else if (commit_stop) commit_settle <= 5'd16;
    else if (commit_settle != 0) commit_settle <= commit_settle - 1'b1;

  assign commit_hold = commit_stop || commit_settle != 0;

  // The enable reaches the reset of every window entry across the die, so its
  // terms other than commit_stop are registered from their next values, which
  // leaves one LUT in front of the dispatcher.
  logic sequencer_running, settle_busy, dispatch_enable;

  always_ff @(posedge clk) begin
    sequencer_running <= !sequencer_reset && !link_restart && (restart_state == DONE || restart_state == RUN);
    settle_busy <= !sequencer_reset && (commit_stop || commit_settle > 5'd1);
  end

  assign dispatch_enable = sequencer_running && !settle_busy && !commit_stop;

`ifndef SYNTHESIS
  logic sequencer_reset_seen;

  initial sequencer_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (sequencer_reset) sequencer_reset_seen <= 1'b1;
    if (!sequencer_reset && sequencer_reset_seen)
      assert (dispatch_enable == (restart_state == RUN && !commit_hold))
      else $error("kk_core: the registered dispatch enable differs from the restart and commit state");
  end
`endif

  // dispatcher
  logic [ENGINES-1:0] job_valid, job_ready;
  engine_job_t job;
  logic [1:0] half_busy [ENGINES];
  logic copy_job_valid, copy_job_ready;
  copy_job_t copy_job;
  logic error_verdict_valid, error_verdict_ready;
  verdict_t error_verdict;
  logic store_done_valid;
  logic [2:0] store_done_engine;
  logic [LINE_BITS-1:0] store_done_line;

  dispatcher dispatcher (
    .clk(clk),
    .reset(unit_reset[0]),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_ready(descriptor_ready),
    .job_valid(job_valid),
    .job(job),
    .job_ready(job_ready),
    .half_busy(half_busy),
    .copy_job_valid(copy_job_valid),
    .copy_job(copy_job),
    .copy_job_ready(copy_job_ready),
    .error_verdict_valid(error_verdict_valid),
    .error_verdict(error_verdict),
    .error_verdict_ready(error_verdict_ready),
    .store_done_valid(store_done_valid),
    .store_done_engine(store_done_engine),
    .store_done_line(store_done_line),
    .mover_request_valid(mover_request_valid),
    .mover_request(mover_request),
    .mover_request_ready(mover_request_ready),
    .mover_response_valid(mover_response_valid),
    .mover_response(mover_response),
    .mover_response_ready(mover_response_ready),
    .mover_restarted(mover_restarted),
    .dispatch_enable(dispatch_enable),
    .window_empty(),
    .ready(dispatcher_ready)
  );

  // payload copier
  logic [ENGINES-1:0] pbuf_write_enable;
  logic [8:0] pbuf_write_address;
  logic [63:0] pbuf_write_data;
  logic copy_done_valid;
  logic [2:0] copy_done_engine;
  logic copy_done_half;

  payload_copier copier (
    .clk(clk),
    .reset(unit_reset[1]),
    .copy_job_valid(copy_job_valid),
    .copy_job(copy_job),
    .copy_job_ready(copy_job_ready),
    .read_block(ingress_read_block),
    .read_dword(ingress_read_dword),
    .read_enable(ingress_read_enable),
    .read_data(ingress_read_data),
    .link_block(ingress_link_block),
    .link_next(ingress_link_next),
    .pbuf_write_enable(pbuf_write_enable),
    .pbuf_write_address(pbuf_write_address),
    .pbuf_write_data(pbuf_write_data),
    .copy_done_valid(copy_done_valid),
    .copy_done_engine(copy_done_engine),
    .copy_done_half(copy_done_half),
    .release_valid(ingress_release_valid),
    .release_block(ingress_release_block)
  );

  // engines and cache port a
  logic [ENGINES-1:0] cache_request, cache_write, cache_ack;
  logic [LINE_BITS-1:0] cache_line [ENGINES];
  logic [255:0] cache_write_data [ENGINES];
  logic cache_read_valid, cache_read_beat, cache_read_corrected, cache_read_uncorrectable;
  logic [2:0] cache_read_engine;
  logic [255:0] cache_read_data;
  logic [ENGINES:0] verdict_valid, verdict_ready;
  verdict_t verdict [ENGINES+1];

  for (genvar index = 0; index < ENGINES; index++) begin : engines
    engine #(.INDEX(index)) engine (
      .clk(clk),
      .reset(reset[index]),
      .job_valid(job_valid[index]),
      .job(job),
      .job_ready(job_ready[index]),
      .half_busy(half_busy[index]),
      .idle(engine_idle[index]),
      .pbuf_write_enable(pbuf_write_enable[index]),
      .pbuf_write_address(pbuf_write_address),
      .pbuf_write_data(pbuf_write_data),
      .copy_done(copy_done_valid && copy_done_engine == 3'(index)),
      .copy_done_half(copy_done_half),
      .cache_request(cache_request[index]),
      .cache_write(cache_write[index]),
      .cache_line(cache_line[index]),
      .cache_write_data(cache_write_data[index]),
      .cache_ack(cache_ack[index]),
      .cache_read_valid(cache_read_valid && cache_read_engine == 3'(index)),
      .cache_read_beat(cache_read_beat),
      .cache_read_data(cache_read_data),
      .cache_read_corrected(cache_read_corrected),
      .cache_read_uncorrectable(cache_read_uncorrectable),
      .verdict_valid(verdict_valid[index]),
      .verdict(verdict[index]),
      .verdict_ready(verdict_ready[index]),
      .config_write(config_write_stage[index]),
      .config_address(config_address_stage[index]),
      .config_data(config_data_stage[index]),
      .generation(generation)
    );
  end

  cache_data cache (
    .core_clk(clk),
    .core_reset(unit_reset[2]),
    .request(cache_request),
    .write(cache_write),
    .line(cache_line),
    .write_data(cache_write_data),
    .ack(cache_ack),
    .read_valid(cache_read_valid),
    .read_engine(cache_read_engine),
    .read_beat(cache_read_beat),
    .read_data(cache_read_data),
    .read_corrected(cache_read_corrected),
    .read_uncorrectable(cache_read_uncorrectable),
    .store_done_valid(store_done_valid),
    .store_done_engine(store_done_engine),
    .store_done_line(store_done_line),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event),
    .inject_request(inject_request),
    .inject_setting(inject_setting),
    .inject_done(inject_done),
    .sdram_clk(sdram_clk),
    .sdram_reset(sdram_reset),
    .port_b_enable(port_b_enable),
    .port_b_write(port_b_write),
    .port_b_address(port_b_address),
    .port_b_write_data(port_b_write_data),
    .port_b_read_data(port_b_read_data)
  );

  // reorder buffer
  assign verdict_valid[ENGINES] = error_verdict_valid;
  assign verdict[ENGINES] = error_verdict;
  assign error_verdict_ready = verdict_ready[ENGINES];

  reorder_buffer reorder (
    .clk(clk),
    .reset(unit_reset[3]),
    .verdict_valid(verdict_valid),
    .verdict(verdict),
    .verdict_ready(verdict_ready),
    .release_valid(release_valid),
    .release_verdict(release_verdict),
    .release_ready(release_ready),
    .slots_released(slots_released)
  );

`ifndef SYNTHESIS
  // The units that take jobs are flushed from the cycle after FLUSH is entered.
  // The dispatcher's frame error path is not held by the drain, so the copier
  // can still take a free-only job in the first FLUSH cycle. That job is
  // dropped by the flush, and the rebuild returns its blocks.
  logic flush_first_cycle, copy_job_taken;

  assign flush_first_cycle = restart_state == FLUSH && flush_count == '0;
  assign copy_job_taken = copy_job_valid && copy_job_ready && !(flush_first_cycle && copy_job.free_only);

  always_ff @(posedge clk)
    if (sequencer_reset_seen && !sequencer_reset && (restart_state == FLUSH || restart_state == REBUILD))
      assert (!(|(job_valid & job_ready)) && !copy_job_taken)
      else $error("kk_core: a job reached an engine or the copier after the drain of a restart");
`endif

endmodule
