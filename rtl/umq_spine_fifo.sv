// ===========================================================================
// umq_spine_fifo.sv  Queue of gated register banks
// ===========================================================================

module umq_spine_fifo #(
  parameter int DEPTH     = 8,
  parameter int WIDTH     = 79,
  parameter bit FAST_HEAD = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic                   not_empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int PTR = $clog2(DEPTH);

  logic [PTR:0]       write_ptr;
  logic [PTR:0]       read_ptr;
  logic [WIDTH-1:0]   entry [DEPTH];

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    umq_spine_bank #(
      .WIDTH (WIDTH)
    ) u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push && (write_ptr[PTR-1:0] == e)),
      .d       (push_data),
      .q       (entry[e])
    );
  end

  // Pointers, clocked only when they move
  logic pointer_clk;

  umq_icg u_pointer_icg (
    .clk         (clk),
    .enable      (push | pop | rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // A one-hot copy of the read pointer keeps its decode off the head's path
  if (FAST_HEAD) begin : g_fast_head
    logic [DEPTH-1:0] read_select;

    always_ff @(posedge pointer_clk) begin
      if (rst) begin
        read_select <= DEPTH'(1);
      end else if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end

    always_comb begin
      head = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head = head | (entry[e] & {WIDTH{read_select[e]}});
      end
    end
  end else begin : g_head
    assign head = entry[read_ptr[PTR-1:0]];
  end
  assign count     = write_ptr - read_ptr;
  assign not_empty = (write_ptr != read_ptr);

endmodule
