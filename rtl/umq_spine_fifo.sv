// ===========================================================================
// umq_spine_fifo.sv  Queue with a registered head
// ===========================================================================

module umq_spine_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 79
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     not_empty,
  output logic [$clog2(DEPTH):0]   count
);

  // The head register holds the oldest entry, the body the rest
  localparam int BODY = DEPTH - 1;
  localparam int PTR  = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int FILL = $clog2(DEPTH) + 1;

  logic [FILL-1:0]  fill;
  logic             head_valid;
  logic [PTR-1:0]   write_ptr;
  logic [PTR-1:0]   read_ptr;
  logic [WIDTH-1:0] entry [BODY];
  logic [WIDTH-1:0] body_head;
  logic             body_empty;
  logic             head_free;
  logic             to_head;
  logic             to_body;
  logic             from_body;

  assign body_empty = (fill[FILL-1:1] == '0);
  assign head_free  = ~head_valid | pop;
  assign to_head    = push & head_free & body_empty;
  assign to_body    = push & ~to_head;
  assign from_body  = head_free & ~body_empty;

  // Body entries
  for (genvar e = 0; e < BODY; e++) begin : g_entry
    umq_spine_bank #(
      .WIDTH (WIDTH)
    ) u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (to_body & (write_ptr == PTR'(e))),
      .d       (push_data),
      .q       (entry[e])
    );
  end

  always_comb begin
    body_head = '0;
    for (int e = 0; e < BODY; e++) begin
      body_head = body_head | (entry[e] & {WIDTH{read_ptr == PTR'(e)}});
    end
  end

  // Head register, written straight from the push while the body is empty
  umq_spine_bank #(
    .WIDTH (WIDTH)
  ) u_head_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (to_head | from_body),
    .d       (body_empty ? push_data : body_head),
    .q       (head)
  );

  // Pointers and fill, clocked only when they move
  logic pointer_clk;

  umq_icg u_pointer_icg (
    .clk         (clk),
    .enable      (push | pop | rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      fill       <= '0;
      head_valid <= 1'b0;
      write_ptr  <= '0;
      read_ptr   <= '0;
    end else begin
      fill       <= fill + FILL'(push) - FILL'(pop);
      head_valid <= ~head_free | push | ~body_empty;
      if (to_body) begin
        write_ptr <= (write_ptr == PTR'(BODY - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (from_body) begin
        read_ptr <= (read_ptr == PTR'(BODY - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  assign not_empty = head_valid;
  assign count     = fill;

endmodule
