// Fail lane receiver

module lane_rx
  import fac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_valid,
  output logic        lane_ready,
  input  logic [31:0] lane_data,

  input  logic [2:0]  stamp,
  input  logic        open_next,
  output logic        transfer,
  output logic        long_command,

  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [2:0]  head_stamp,
  output logic        next_valid,
  output logic [31:0] next_data,
  output logic [2:0]  next_stamp,
  input  logic        head_pop
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [1:0]  count_kept;
  logic [3:0]  opcode;

  assign transfer = lane_valid & lane_ready;

  // decode a closing command straight from the port
  assign opcode = lane_data[3:0];
  assign long_command = transfer & (lane_data[31:30] == TYPE_COMMAND) &
                        ((opcode == OP_CLEAR) | (opcode == OP_LOAD) | (opcode == OP_SWEEP));

  // count the words held
  assign count_kept = count - {1'b0, head_pop};
  assign count_next = count_kept + {1'b0, transfer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      lane_ready <= 1'b0;
    end else begin
      count <= count_next;
      lane_ready <= open_next & (count_next != 2'd2);
    end
  end

  // Advance the head from the second entry, or take the port word when the
  // buffer drains in the same cycle.
  always_ff @(posedge clk) begin
    if (head_pop & next_valid) begin
      head_data <= next_data;
      head_stamp <= next_stamp;
    end else if (transfer & (count_kept == 2'd0)) begin
      head_data <= lane_data;
      head_stamp <= stamp;
    end
    if (transfer & (count_kept == 2'd1)) begin
      next_data <= lane_data;
      next_stamp <= stamp;
    end
  end

  assign head_valid = count != 2'd0;
  assign next_valid = count == 2'd2;

endmodule
