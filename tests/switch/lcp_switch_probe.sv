module lcp_switch_probe (
  input logic clock,
  input logic armed,
  input int   window
);

  timeunit 1ps;
  timeprecision 1fs;

  realtime last_edge = -1.0;
  realtime shortest[3] = '{1.0e9, 1.0e9, 1.0e9};
  realtime shortest_at[3] = '{0.0, 0.0, 0.0};
  realtime shortest_high[3] = '{1.0e9, 1.0e9, 1.0e9};
  realtime shortest_low[3] = '{1.0e9, 1.0e9, 1.0e9};
  int phases[3] = '{0, 0, 0};
  int unknowns = 0;
  realtime first_unknown = -1.0;

  always @(armed) begin
    last_edge = -1.0;
  end

  // every phase counts in the window that is open at its closing edge
  always @(clock) begin : measure
    realtime now;
    realtime phase;
    now = $realtime;
    if (armed) begin
      if (clock !== 1'b0 && clock !== 1'b1) begin
        unknowns++;
        if (first_unknown < 0.0) begin
          first_unknown = now;
        end
        last_edge = -1.0;
      end else begin
        if (last_edge >= 0.0) begin
          phase = now - last_edge;
          phases[window]++;
          if (phase < shortest[window]) begin
            shortest[window] = phase;
            shortest_at[window] = now;
          end

          // a falling edge closes a high phase
          if (clock === 1'b0 && phase < shortest_high[window]) begin
            shortest_high[window] = phase;
          end
          if (clock === 1'b1 && phase < shortest_low[window]) begin
            shortest_low[window] = phase;
          end
        end
        last_edge = now;
      end
    end
  end

endmodule
