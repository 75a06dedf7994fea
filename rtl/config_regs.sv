// Control and status registers on gclk, reached from the register port.
module config_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  shift_enable,

  // FROM THE CFG_CLK SIDE
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // SETUP
  output logic [5:0]  target_bins_x,
  output logic [4:0]  target_bins_y,
  output logic [27:0] list_base,
  output logic [3:0]  list_stride,
  output logic [27:0] desc_base,

  // CONTROL AND EVENTS
  output logic        start_pass,
  output logic        start_bist,
  input  logic        busy,
  input  logic        pass_done,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic        credit_error,
  input  logic        batch_dropped,
  input  logic        saturate
);

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] TARGET_WIDTH = 6'h02;
  localparam logic [5:0] TARGET_HEIGHT = 6'h03;
  localparam logic [5:0] LIST_BASE = 6'h04;
  localparam logic [5:0] LIST_STRIDE = 6'h05;
  localparam logic [5:0] DESC_BASE = 6'h06;
  localparam logic [5:0] DROP_COUNT = 6'h07;

  logic        request_sync;
  logic        armed;
  logic        take;
  logic        write_access;
  logic        busy_any;
  logic        setup_index;
  logic        refused_start;
  logic        refused_setup;
  logic        unmapped;
  logic        accept_pass;
  logic        accept_bist;
  logic        load_width;
  logic        load_height;
  logic        load_list_base;
  logic        load_list_stride;
  logic        load_desc_base;
  logic        clear_status;
  logic [6:0]  width_bins;
  logic [6:0]  height_bins;
  logic [31:0] status_word;
  logic [31:0] read_word;

  logic [12:0] target_width;
  logic [12:0] target_height;
  logic        pass_done_flag;
  logic        bist_done_flag;
  logic        error_start;
  logic        error_setup;
  logic        error_credit;
  logic        overflow;
  logic        saturated;
  logic [11:0] bist_fail_flags;
  logic [15:0] drop_count;

  logic        handshake_clk;
  logic        response_clk;
  logic        start_clk;
  logic        width_clk;
  logic        height_clk;
  logic        list_base_clk;
  logic        list_stride_clk;
  logic        desc_base_clk;
  logic        status_clk;
  logic        saturated_clk;
  logic        bist_fail_clk;
  logic        drop_count_clk;

  // REQUEST SYNCHRONIZER
  sync_2ff #(
    .WIDTH(1)
  ) u_sync_request (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  // HANDSHAKE
  // After a reset a request is taken only once it has been seen low, so a transfer from before the reset is never applied again.
  assign take = armed & request_sync & ~acknowledge;

  clock_gate u_cg_handshake (
    .clk(clk),
    .enable(~armed | take | (acknowledge & ~request_sync)),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[0]),
    .gated_clk(handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    armed <= reset ? 1'b0 : (armed | ~request_sync);
    acknowledge <= reset ? 1'b0 : take;
  end

  // ACCESS DECODE
  assign write_access = take & request_write;
  // A done pulse counts as busy, so that BUSY falls on the edge that sets its done flag.
  assign busy_any = busy | start_pass | start_bist | pass_done | bist_done;
  assign setup_index = (request_addr >= TARGET_WIDTH) & (request_addr <= DESC_BASE);
  assign unmapped = (request_addr > DROP_COUNT) | (request_write & (request_addr == DROP_COUNT));
  assign refused_start = write_access & (request_addr == CONTROL) & (request_wdata[1:0] != 2'b00)
                         & (busy_any | (request_wdata[1:0] == 2'b11));
  assign refused_setup = write_access & setup_index & busy_any;
  assign accept_pass = write_access & (request_addr == CONTROL) & (request_wdata[1:0] == 2'b01) & ~busy_any;
  assign accept_bist = write_access & (request_addr == CONTROL) & (request_wdata[1:0] == 2'b10) & ~busy_any;
  assign load_width = write_access & (request_addr == TARGET_WIDTH) & ~busy_any;
  assign load_height = write_access & (request_addr == TARGET_HEIGHT) & ~busy_any;
  assign load_list_base = write_access & (request_addr == LIST_BASE) & ~busy_any;
  assign load_list_stride = write_access & (request_addr == LIST_STRIDE) & ~busy_any;
  assign load_desc_base = write_access & (request_addr == DESC_BASE) & ~busy_any;
  assign clear_status = write_access & (request_addr == STATUS);

  // RESPONSE
  // Not reset: the cfg_clk side may be sampling it when a gclk reset arrives.
  assign status_word = {12'd0, bist_fail_flags, saturated, overflow, error_credit, error_setup, error_start,
                        bist_done_flag, pass_done_flag, busy_any};

  always_comb begin
    case (request_addr)
      STATUS: read_word = status_word;
      TARGET_WIDTH: read_word = {19'd0, target_width};
      TARGET_HEIGHT: read_word = {19'd0, target_height};
      LIST_BASE: read_word = {list_base, 4'd0};
      LIST_STRIDE: read_word = {28'd0, list_stride};
      DESC_BASE: read_word = {desc_base, 4'd0};
      DROP_COUNT: read_word = {16'd0, drop_count};
      default: read_word = 32'd0;
    endcase
  end

  clock_gate u_cg_response (
    .clk(clk),
    .enable(take),
    .reset(1'b0),
    .scan_en(scan_en),
    .test_enable(shift_enable[1]),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= request_write ? 32'd0 : read_word;
    response_error <= unmapped | refused_start | refused_setup;
  end

  // START PULSES
  clock_gate u_cg_start (
    .clk(clk),
    .enable(take | start_pass | start_bist),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[2]),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_pass <= reset ? 1'b0 : accept_pass;
    start_bist <= reset ? 1'b0 : accept_bist;
  end

  // RENDER TARGET
  // Bins across are ceil(pixels / 128), limited to 32 by 18.
  assign width_bins = 7'((14'(request_wdata[12:0]) + 14'd127) >> 7);
  assign height_bins = 7'((14'(request_wdata[12:0]) + 14'd127) >> 7);

  clock_gate u_cg_width (
    .clk(clk),
    .enable(load_width),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[3]),
    .gated_clk(width_clk)
  );

  always_ff @(posedge width_clk) begin
    target_width <= reset ? 13'd0 : request_wdata[12:0];
    target_bins_x <= reset ? 6'd0 : ((width_bins > 7'd32) ? 6'd32 : width_bins[5:0]);
  end

  clock_gate u_cg_height (
    .clk(clk),
    .enable(load_height),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[0]),
    .gated_clk(height_clk)
  );

  always_ff @(posedge height_clk) begin
    target_height <= reset ? 13'd0 : request_wdata[12:0];
    target_bins_y <= reset ? 5'd0 : ((height_bins > 7'd18) ? 5'd18 : height_bins[4:0]);
  end

  // LIST AND DESCRIPTOR ADDRESSES
  clock_gate u_cg_list_base (
    .clk(clk),
    .enable(load_list_base),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[1]),
    .gated_clk(list_base_clk)
  );

  always_ff @(posedge list_base_clk) begin
    list_base <= reset ? 28'd0 : request_wdata[31:4];
  end

  clock_gate u_cg_list_stride (
    .clk(clk),
    .enable(load_list_stride),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[2]),
    .gated_clk(list_stride_clk)
  );

  always_ff @(posedge list_stride_clk) begin
    list_stride <= reset ? 4'd0 : request_wdata[3:0];
  end

  clock_gate u_cg_desc_base (
    .clk(clk),
    .enable(load_desc_base),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[3]),
    .gated_clk(desc_base_clk)
  );

  always_ff @(posedge desc_base_clk) begin
    desc_base <= reset ? 28'd0 : request_wdata[31:4];
  end

  // STATUS FLAGS
  // An event in the same cycle as a clear leaves its bit set.
  clock_gate u_cg_status (
    .clk(clk),
    .enable(pass_done | bist_done | credit_error | batch_dropped | refused_start | refused_setup
            | clear_status | accept_pass | accept_bist),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[0]),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    pass_done_flag <= reset ? 1'b0 : pass_done | (pass_done_flag & ~(clear_status & request_wdata[1]) & ~accept_pass);
    bist_done_flag <= reset ? 1'b0 : bist_done | (bist_done_flag & ~(clear_status & request_wdata[2]) & ~accept_bist);
    error_start <= reset ? 1'b0 : refused_start | (error_start & ~(clear_status & request_wdata[3]));
    error_setup <= reset ? 1'b0 : refused_setup | (error_setup & ~(clear_status & request_wdata[4]));
    error_credit <= reset ? 1'b0 : credit_error | (error_credit & ~(clear_status & request_wdata[5]));
    overflow <= reset ? 1'b0 : batch_dropped | (overflow & ~(clear_status & request_wdata[6]) & ~accept_pass);
  end

  // SATURATION FLAG
  clock_gate u_cg_saturated (
    .clk(clk),
    .enable(saturate | (clear_status & request_wdata[7]) | accept_pass),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[3]),
    .gated_clk(saturated_clk)
  );

  always_ff @(posedge saturated_clk) begin
    saturated <= reset ? 1'b0 : saturate | (saturated & ~(clear_status & request_wdata[7]) & ~accept_pass);
  end

  // BIST RESULT
  clock_gate u_cg_bist_fail (
    .clk(clk),
    .enable(bist_done | accept_bist),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[1]),
    .gated_clk(bist_fail_clk)
  );

  always_ff @(posedge bist_fail_clk) begin
    bist_fail_flags <= (reset | accept_bist) ? 12'd0 : bist_fail;
  end

  // DROPPED BATCHES
  clock_gate u_cg_drop_count (
    .clk(clk),
    .enable(batch_dropped | accept_pass),
    .reset(reset),
    .scan_en(scan_en),
    .test_enable(shift_enable[2]),
    .gated_clk(drop_count_clk)
  );

  always_ff @(posedge drop_count_clk) begin
    drop_count <= (reset | accept_pass) ? 16'd0 : drop_count + {15'd0, drop_count != 16'hFFFF};
  end

endmodule
