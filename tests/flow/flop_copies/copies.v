// Two small arrays read with a registered index that the design also uses on its own, as the
// transmit controller reads grant_size[sel_grant]: the synthesis memory pass then copies the index
// register into each array's read port.
module copies (
  input  wire       clk,
  input  wire       rst,
  input  wire       push,
  input  wire       slot,
  input  wire [3:0] data,
  input  wire       sel_next,
  input  wire       load,
  output reg  [3:0] word,
  output wire       sel_seen
);
  reg       sel;
  reg [3:0] store [0:1];

  always @(posedge clk) begin
    if (rst) begin
      sel  <= 1'b0;
      word <= 4'd0;
    end else begin
      if (load)
        sel <= sel_next;
      word <= store[sel] ^ {3'd0, sel};
    end
    if (push)
      store[slot] <= data;
  end

  assign sel_seen = sel;
endmodule
