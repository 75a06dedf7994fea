// Knysna-BIN hierarchical-tile binner, top level.
module knysna_bin
  import knysna_bin_pkg::*;
#(
  parameter int LANES = 16
) (
  // CLOCKS AND RESETS
  input  logic          gclk,
  input  logic          rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          tclk,

  // TRIANGLE PORT
  input  logic          tri_valid,
  output logic          tri_ready,
  input  logic [255:0]  tri_data,

  // L2 PORT
  output logic          l2_wr_valid,
  output logic [31:4]   l2_wr_addr,
  output logic [127:0]  l2_wr_data,
  input  logic          l2_credit,
  output logic          l2_link_up,

  // REGISTER PORT
  input  logic          cfg_req,
  output logic          cfg_ack,
  output logic          cfg_err,
  input  logic          cfg_write,
  input  logic [5:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic [31:0]   cfg_rdata,

  // SCAN
  input  logic          test_mode,
  input  logic          scan_en,
  // The chains are stitched after placement, so the inputs have no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // CLOCKS
  logic       clk;
  logic       port_clk;
  logic [3:0] shift_enable;

  clock_mux u_gclk_mux (
    .clk_function(gclk),
    .clk_test(tclk),
    .select_test(test_mode),
    .clk_out(clk)
  );

  clock_mux u_cfg_clk_mux (
    .clk_function(cfg_clk),
    .clk_test(tclk),
    .select_test(test_mode),
    .clk_out(port_clk)
  );

  shift_phase u_shift_phase (
    .tclk(tclk),
    .scan_en(scan_en),
    .shift_enable(shift_enable)
  );

  // RESETS
  logic gclk_reset_released;
  logic reset;
  logic cfg_reset;

  reset_sync u_gclk_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .test_mode(test_mode),
    .reset(gclk_reset_released)
  );

  reset_hold u_reset_hold (
    .clk(clk),
    .reset_in(gclk_reset_released),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_enable(shift_enable[3]),
    .reset_out(reset)
  );

  reset_sync u_cfg_reset_sync (
    .clk(port_clk),
    .reset_n_pin(cfg_rst_n),
    .test_mode(test_mode),
    .reset(cfg_reset)
  );

  // REGISTER PORT
  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic [5:0]  target_bins_x;
  logic [4:0]  target_bins_y;
  logic [27:0] list_base;
  logic [3:0]  list_stride;
  logic [27:0] desc_base;
  logic        start_pass;
  logic        start_bist;
  logic        pass_busy;
  logic        pass_done;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic        credit_error;
  logic        batch_dropped;
  logic        saturate;

  cfg_port u_cfg_port (
    .clk(port_clk),
    .reset(cfg_reset),
    .scan_en(scan_en),
    .shift_enable(shift_enable),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .gclk_reset(reset),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  config_regs u_config_regs (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .shift_enable(shift_enable),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .target_bins_x(target_bins_x),
    .target_bins_y(target_bins_y),
    .list_base(list_base),
    .list_stride(list_stride),
    .desc_base(desc_base),
    .start_pass(start_pass),
    .start_bist(start_bist),
    .busy(pass_busy | bist_busy),
    .pass_done(pass_done),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .credit_error(credit_error),
    .batch_dropped(batch_dropped),
    .saturate(saturate)
  );

  // FRONT END
  logic         accept;
  logic         end_of_pass;
  logic         intake_valid;
  logic         intake_ready;
  triangle_t    intake_triangle;
  logic         intake_idle;
  logic         walker_valid;
  logic         walker_ready;
  coarse_bin_t  walker_bin;
  logic         walker_idle;
  logic         tester_valid;
  logic         tester_ready;
  coarse_hits_t tester_hits;
  logic         tester_idle;
  logic         crossbar_idle;

  tri_intake u_tri_intake (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .shift_enable(shift_enable),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .accept(accept),
    .end_of_pass(end_of_pass),
    .out_valid(intake_valid),
    .out_ready(intake_ready),
    .out_triangle(intake_triangle),
    .idle(intake_idle)
  );

  coarse_walker u_coarse_walker (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .shift_enable(shift_enable),
    .in_valid(intake_valid),
    .in_ready(intake_ready),
    .in_triangle(intake_triangle),
    .target_bins_x(target_bins_x),
    .target_bins_y(target_bins_y),
    .out_valid(walker_valid),
    .out_ready(walker_ready),
    .out_bin(walker_bin),
    .idle(walker_idle)
  );

  fine_tester #(
    .LANES(LANES)
  ) u_fine_tester (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .shift_enable(shift_enable),
    .in_valid(walker_valid),
    .in_ready(walker_ready),
    .in_bin(walker_bin),
    .out_valid(tester_valid),
    .out_ready(tester_ready),
    .out_hits(tester_hits),
    .idle(tester_idle)
  );

  // CROSSBAR
  logic [BANKS-1:0]        hit_valid;
  logic [BANKS-1:0]        hit_ready;
  logic [BANKS-1:0][6:0]   hit_addr;
  logic [BANKS-1:0][15:0]  hit_prim;

  hit_crossbar u_hit_crossbar (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .shift_enable(shift_enable),
    .in_valid(tester_valid),
    .in_ready(tester_ready),
    .in_hits(tester_hits),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_addr(hit_addr),
    .hit_prim(hit_prim),
    .idle(crossbar_idle)
  );

  // BIST
  logic                 bist_mode;
  logic                 bist_read_enable;
  logic [6:0]           bist_read_addr;
  logic                 bist_write_enable;
  logic [6:0]           bist_write_addr;
  logic [63:0]          bist_write_data;
  logic [11:0][63:0]    macro_read_data;

  mbist u_mbist (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .shift_enable(shift_enable),
    .start(start_bist),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .bist_mode(bist_mode),
    .bist_read_enable(bist_read_enable),
    .bist_read_addr(bist_read_addr),
    .bist_write_enable(bist_write_enable),
    .bist_write_addr(bist_write_addr),
    .bist_write_data(bist_write_data),
    .read_data(macro_read_data)
  );

  // APPEND BANKS
  logic                    bank_clear;
  logic                    bank_drain;
  logic [BANKS-1:0]        drain_done;
  logic [BANKS-1:0]        input_idle;
  logic [BANKS-1:0]        queue_empty;
  logic [BANKS-1:0]        flush_valid;
  logic [BANKS-1:0][6:0]   flush_bin;
  logic [BANKS-1:0][2:0]   flush_count;
  logic [BANKS-1:0]        flush_take;
  logic [BANKS-1:0][63:0]  flush_data;
  logic [BANKS-1:0]        bank_pressed;
  logic [BANKS-1:0]        bank_read_enable;
  logic [BANKS-1:0][6:0]   bank_read_addr;
  logic [BANKS-1:0]        bank_write_enable;
  logic [BANKS-1:0][6:0]   bank_write_addr;
  logic [BANKS-1:0][63:0]  bank_write_data;
  logic [BANKS-1:0][63:0]  bank_write_mask;

  for (genvar b = 0; b < BANKS; b++) begin : g_append
    append_bank #(
      .BANK(b)
    ) u_append_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .shift_enable(shift_enable),
      .hit_valid(hit_valid[b]),
      .hit_ready(hit_ready[b]),
      .hit_addr(hit_addr[b]),
      .hit_prim(hit_prim[b]),
      .clear(bank_clear),
      .drain(bank_drain),
      .drain_done(drain_done[b]),
      .input_idle(input_idle[b]),
      .queue_empty(queue_empty[b]),
      .flush_valid(flush_valid[b]),
      .flush_bin(flush_bin[b]),
      .flush_count(flush_count[b]),
      .flush_take(flush_take[b]),
      .flush_data(flush_data[b]),
      .pressed(bank_pressed[b]),
      .ram_read_enable(bank_read_enable[b]),
      .ram_read_addr(bank_read_addr[b]),
      .ram_read_data(macro_read_data[b]),
      .ram_write_enable(bank_write_enable[b]),
      .ram_write_addr(bank_write_addr[b]),
      .ram_write_data(bank_write_data[b]),
      .ram_write_mask(bank_write_mask[b])
    );
  end

  // BATCH MACROS
  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    regfile_128x64 u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(bank_read_enable[b]),
      .read_addr(bank_read_addr[b]),
      .read_data(macro_read_data[b]),
      .write_enable(bank_write_enable[b]),
      .write_addr(bank_write_addr[b]),
      .write_data(bank_write_data[b]),
      .write_mask(bank_write_mask[b]),
      .bist_mode(bist_mode),
      .bist_read_enable(bist_read_enable),
      .bist_read_addr(bist_read_addr),
      .bist_write_enable(bist_write_enable),
      .bist_write_addr(bist_write_addr),
      .bist_write_data(bist_write_data)
    );
  end

  // FLUSH WRITER
  logic                          replay_clear;
  logic [6:0]                    replay_clear_addr;
  logic                          desc_valid;
  logic                          desc_ready;
  logic [9:0]                    desc_bin;
  logic                          desc_written;
  logic                          pipeline_empty;
  logic [REPLAY_RAMS-1:0]        replay_read_enable;
  logic [REPLAY_RAMS-1:0][6:0]   replay_read_addr;
  logic [REPLAY_RAMS-1:0]        replay_write_enable;
  logic [REPLAY_RAMS-1:0][6:0]   replay_write_addr;
  logic [REPLAY_RAMS-1:0][63:0]  replay_write_data;
  logic [REPLAY_RAMS-1:0][63:0]  replay_write_mask;

  flush_writer u_flush_writer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .shift_enable(shift_enable),
    .flush_valid(flush_valid),
    .flush_bin(flush_bin),
    .flush_count(flush_count),
    .flush_take(flush_take),
    .flush_data(flush_data),
    .pressed(bank_pressed),
    .ram_read_enable(replay_read_enable),
    .ram_read_addr(replay_read_addr),
    .ram_read_data(macro_read_data[11:8]),
    .ram_write_enable(replay_write_enable),
    .ram_write_addr(replay_write_addr),
    .ram_write_data(replay_write_data),
    .ram_write_mask(replay_write_mask),
    .replay_clear(replay_clear),
    .replay_clear_addr(replay_clear_addr),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_bin(desc_bin),
    .desc_written(desc_written),
    .pipeline_empty(pipeline_empty),
    .list_base(list_base),
    .list_stride(list_stride),
    .desc_base(desc_base),
    .credit_error(credit_error),
    .batch_dropped(batch_dropped),
    .saturate(saturate),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .l2_credit(l2_credit),
    .l2_link_up(l2_link_up)
  );

  // REPLAY MACROS
  for (genvar r = 0; r < REPLAY_RAMS; r++) begin : u_replay
    regfile_128x64 u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(replay_read_enable[r]),
      .read_addr(replay_read_addr[r]),
      .read_data(macro_read_data[BANKS + r]),
      .write_enable(replay_write_enable[r]),
      .write_addr(replay_write_addr[r]),
      .write_data(replay_write_data[r]),
      .write_mask(replay_write_mask[r]),
      .bist_mode(bist_mode),
      .bist_read_enable(bist_read_enable),
      .bist_read_addr(bist_read_addr),
      .bist_write_enable(bist_write_enable),
      .bist_write_addr(bist_write_addr),
      .bist_write_data(bist_write_data)
    );
  end

  // PASS SEQUENCER
  pass_sequencer u_pass_sequencer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .shift_enable(shift_enable),
    .start_pass(start_pass),
    .busy(pass_busy),
    .pass_done(pass_done),
    .target_bins_x(target_bins_x),
    .target_bins_y(target_bins_y),
    .accept(accept),
    .end_of_pass(end_of_pass),
    .intake_idle(intake_idle),
    .walker_idle(walker_idle),
    .tester_idle(tester_idle),
    .crossbar_idle(crossbar_idle),
    .clear(bank_clear),
    .drain(bank_drain),
    .drain_done(drain_done),
    .input_idle(input_idle),
    .queue_empty(queue_empty),
    .replay_clear(replay_clear),
    .replay_clear_addr(replay_clear_addr),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_bin(desc_bin),
    .desc_written(desc_written),
    .pipeline_empty(pipeline_empty)
  );

  // SCAN
  // The flow stitches the chains and gates their outputs with test_mode.
  assign scan_out = '0;

endmodule
