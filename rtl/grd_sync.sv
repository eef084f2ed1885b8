module grd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // two-stage synchronizer, no reset so that an asynchronous reset level can pass
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
