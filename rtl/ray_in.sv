// Ray port

module ray_in (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic ray_valid,
  output logic ray_ready,
  input  logic [143:0] ray_data,
  input  logic port_open,
  input  logic take,
  output logic accept,
  output logic held,
  output logic [143:0] ray
);

  logic held_next;
  logic ray_clk;

  assign accept = ray_valid && ray_ready;
  assign held_next = accept || (held && !take);

  // Hold one ray for the marcher
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      ray_ready <= 1'b0;
    end else begin
      held <= held_next;
      ray_ready <= port_open && !held_next;
    end
  end

  clock_gate u_ray_gate (
    .clk(clk),
    .enable(accept),
    .test_mode(test_mode),
    .gated_clk(ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray <= ray_data;
  end

endmodule
