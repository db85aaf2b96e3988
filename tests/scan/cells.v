// Kit cells whose Liberty views give no model that yosys can write: clock gates, latches, and the pad ring's
// physical-only cells

module sg13g2_lgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Latches
module sg13g2_dlhq_1 (
  output reg Q,
  input      D,
  input      GATE
);

  always_latch begin
    if (GATE) begin
      Q = D;
    end
  end

endmodule

module sg13g2_dlhrq_1 (
  output reg Q,
  input      D,
  input      GATE,
  input      RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (GATE) begin
      Q = D;
    end
  end

endmodule

module sg13g2_dlhr_1 (
  output reg Q,
  output     Q_N,
  input      D,
  input      GATE,
  input      RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (GATE) begin
      Q = D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dllrq_1 (
  output reg Q,
  input      D,
  input      GATE_N,
  input      RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule

module sg13g2_dllr_1 (
  output reg Q,
  output     Q_N,
  input      D,
  input      GATE_N,
  input      RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

  assign Q_N = ~Q;

endmodule

// Pad ring cells without logic
module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule

module bondpad_70x70 (
  input pad
);
endmodule
