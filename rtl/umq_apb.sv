// ===========================================================================
// umq_apb.sv  APB registers, counter copies and count load
// ===========================================================================

module umq_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side, asynchronous
  output logic [7:0]  slice_enable,
  output logic        load_request,
  output logic [23:0] load_value,
  input  logic        load_ack_async,
  input  logic        transfer_request_async,
  input  logic [36:0] transfer_data,
  output logic        transfer_ack,
  input  logic        core_closed_async
);

  localparam logic [31:0] ID_VALUE = 32'h554D5101;

  logic rst;

  umq_reset_sync u_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst    (rst)
  );

  assign apb_pready = ~rst;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [9:0] word;
  logic       aligned;
  logic       is_id;
  logic       is_enable;
  logic       is_load;
  logic       is_status;
  logic       is_arrival;
  logic       is_copy;
  logic [4:0] copy_index;
  logic       listed;
  logic       writable;
  logic       write_access;

  assign word       = apb_paddr[11:2];
  assign aligned    = (apb_paddr[1:0] == 2'b00);
  assign is_id      = aligned & (word == 10'd0);
  assign is_enable  = aligned & (word == 10'd1);
  assign is_load    = aligned & (word == 10'd2);
  assign is_status  = aligned & (word == 10'd3);
  assign is_arrival = aligned & (word == 10'd4);
  assign is_copy    = aligned & (word >= 10'd8) & (word <= 10'd27);
  assign listed     = is_id | is_enable | is_load | is_status | is_arrival | is_copy;
  assign writable   = is_enable | is_load;

  // Copies 0 to 11 are the event and result counters, 13 to 20 the OCC values
  always_comb begin
    if (word < 10'd20) begin
      copy_index = 5'(word - 10'd8);
    end else begin
      copy_index = 5'(word - 10'd7);
    end
  end

  assign write_access = apb_psel & apb_penable & apb_pwrite & ~apb_pslverr;

  // --------------------------------------------------------------------------
  // Counter copies
  // --------------------------------------------------------------------------

  logic        request_seen;
  logic        copy_now;
  logic [31:0] copy_value;
  logic [4:0]  transfer_index;
  logic [31:0] copy [21];

  umq_sync u_request_sync (
    .clk  (pclk),
    .rst  (rst),
    .din  (transfer_request_async),
    .dout (request_seen)
  );

  // Every copy takes the same next value, zero in reset
  assign copy_now       = (request_seen != transfer_ack);
  assign copy_value     = rst ? 32'd0 : transfer_data[31:0];
  assign transfer_index = transfer_data[36:32];

  always_ff @(posedge pclk) begin
    if (rst) begin
      transfer_ack <= 1'b0;
    end else begin
      transfer_ack <= request_seen;
    end
  end

  for (genvar i = 0; i < 21; i++) begin : g_copy
    // ARRIVAL holds 24 bits and OCC 9, the counters 32
    localparam int BITS = (i < 12) ? 32 : ((i == 12) ? 24 : 9);

    logic            gated_clk;
    logic [BITS-1:0] held;

    umq_icg u_icg (
      .clk         (pclk),
      .enable      (rst | (copy_now & (transfer_index == 5'(i)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= copy_value[BITS-1:0];
    end

    assign copy[i] = 32'(held);
  end

  // --------------------------------------------------------------------------
  // SLICE_EN and COUNT_LOAD
  // --------------------------------------------------------------------------

  logic [23:0] count_load;
  logic        load_want;
  logic        load_ack;
  logic        launch;
  logic        core_closed;

  umq_sync u_ack_sync (
    .clk  (pclk),
    .rst  (rst),
    .din  (load_ack_async),
    .dout (load_ack)
  );

  umq_sync u_closed_sync (
    .clk  (pclk),
    .rst  (rst),
    .din  (core_closed_async),
    .dout (core_closed)
  );

  assign launch = load_want & ~load_request & ~load_ack & ~(write_access & is_load);

  always_ff @(posedge pclk) begin
    if (rst) begin
      slice_enable <= 8'hFF;
      count_load   <= '0;
      load_want    <= 1'b0;
      load_request <= 1'b0;
    end else begin
      if (write_access & is_enable) begin
        slice_enable <= apb_pwdata[7:0];
      end
      if (write_access & is_load) begin
        count_load <= apb_pwdata[23:0];
        load_want  <= 1'b1;
      end else if (launch) begin
        load_want  <= 1'b0;
      end
      if (launch) begin
        load_request <= 1'b1;
      end else if (load_ack) begin
        load_request <= 1'b0;
      end
    end
  end

  // Held for the core while the request is high
  umq_spine_bank #(
    .WIDTH (24)
  ) u_load_bank (
    .clk     (pclk),
    .scan_en (scan_en),
    .enable  (launch),
    .d       (count_load),
    .q       (load_value)
  );

  // --------------------------------------------------------------------------
  // Read data and error, registered in the setup phase
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        capture;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_enable) begin
      read_value = {24'd0, slice_enable};
    end
    if (is_load) begin
      read_value = {8'd0, count_load};
    end
    if (is_status) begin
      read_value = {30'd0, core_closed, load_want | load_request};
    end
    if (is_arrival) begin
      read_value = copy[12];
    end
    for (int i = 0; i < 21; i++) begin
      if (is_copy & (copy_index == 5'(i))) begin
        read_value = copy[i];
      end
    end
  end

  // The synchronized reset ends two edges after presetn, so a setup phase can
  // fall in it. Capture still takes priority, and is repeated while pready is
  // low, because the registers read already hold their reset values.
  assign capture = apb_psel & ~(apb_penable & apb_pready);

  always_ff @(posedge pclk) begin
    if (capture) begin
      apb_prdata  <= read_value;
      apb_pslverr <= ~listed | (apb_pwrite & ~writable);
    end else if (rst) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end
  end

endmodule
