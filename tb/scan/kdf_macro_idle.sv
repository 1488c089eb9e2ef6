module kdf_macro_idle (
  input logic clock,
  input logic enable
);

  int edges = 0;
  int enabled = 0;

  always @(posedge clock) begin
    edges++;
    if (enable !== 1'b0) begin
      enabled++;
      if (enabled == 1)
        $error("macro port %m is enabled (%b) during shift", enable);
    end
  end

  final
    $display("MACRO %m: %0d edges, %0d enabled", edges, enabled);

endmodule
