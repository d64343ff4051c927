`timescale 1ps/1ps

module pulse_monitor (
  input logic clk,
  input logic armed
);

  realtime rise_time;
  bit      high;
  realtime widths[$];
  int      unknown_count;

  always @(clk) begin
    if (armed) begin
      if ($isunknown(clk)) begin
        unknown_count++;
        high = 1'b0;
      end else if (clk) begin
        rise_time = $realtime;
        high      = 1'b1;
      end else if (high) begin
        widths.push_back($realtime - rise_time);
        high = 1'b0;
      end
    end
  end

  // A window starts with no pulse recorded
  function automatic void clear();
    widths.delete();
    unknown_count = 0;
  endfunction

endmodule
