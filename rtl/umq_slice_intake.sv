// ===========================================================================
// umq_slice_intake.sv  Request queue, held until each reply
// ===========================================================================

module umq_slice_intake #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             advance,
  input  logic             retire,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [3:0]       head_index,
  input  logic [3:0]       read_index,
  output logic [WIDTH-1:0] read_data,
  output logic             occupied
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [3:0]       write_pointer;
  logic [3:0]       issue_pointer;
  logic [4:0]       held;
  logic [4:0]       waiting;

  // An entry stays from its arrival until its reply; the spine's credits
  // keep at most sixteen outstanding, so the queue cannot overflow.
  assign head_valid = (waiting != 5'd0) | push;
  assign head_data  = (waiting != 5'd0) ? entry[issue_pointer] : push_data;
  assign head_index = issue_pointer;
  assign read_data  = entry[read_index];
  assign occupied   = (held != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      held          <= '0;
      waiting       <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      if (push) begin
        entry[write_pointer] <= push_data;
        write_pointer        <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (advance) begin
        issue_pointer <= (issue_pointer == 4'(DEPTH - 1)) ? 4'd0 : issue_pointer + 4'd1;
      end
      held    <= held + {4'd0, push} - {4'd0, retire};
      waiting <= waiting + {4'd0, push} - {4'd0, advance};
    end
  end

endmodule
