// LVT sequential cell models for gate-level simulation

`timescale 1ns/1ps

// Rising-edge register with an inverted output
//
// A clock change that may or may not be a rising edge (0 to x, x to 1) keeps the output only
// where it already equals the value that an edge would load, and makes it x elsewhere, so an
// unknown clock never hides behind a known output.
module pac_model_flop (
  output reg QN,
  input      D,
  input      CLK
);

  reg clock_before;

  always @(CLK) begin
    if (clock_before === 1'b0 && CLK === 1'b1) begin
      QN <= ~D;
    end
    else if (clock_before !== 1'b1 && CLK !== 1'b0 && clock_before !== CLK) begin
      if (QN !== ~D) begin
        QN <= 1'bx;
      end
    end
    clock_before = CLK;
  end

endmodule

// Latch, open while its enable is high
module pac_model_latch (
  output reg Q,
  input      D,
  input      OPEN
);

  always @(OPEN or D) begin
    if (OPEN === 1'b1) begin
      Q <= D;
    end
    else if (OPEN !== 1'b0 && Q !== D) begin
      Q <= 1'bx;
    end
  end

endmodule

// Clock gate, enable latched while the clock is low
module pac_model_clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  wire enable_latched;

  pac_model_latch u_latch (.Q(enable_latched), .D(ENA | SE), .OPEN(~CLK));

  assign GCLK = CLK & enable_latched;

endmodule

// Plain registers
module DFFHQNx1_ASAP7_75t_L (output QN, input D, input CLK);
  pac_model_flop u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_L (output QN, input D, input CLK);
  pac_model_flop u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_L (output QN, input D, input CLK);
  pac_model_flop u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

// Mux-D scan registers
module SDFHx1_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  pac_model_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  pac_model_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  pac_model_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_L (output QN, input D, input SE, input SI, input CLK);
  pac_model_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

// Latches open while the clock is low, used as lockup latches
module DLLx1_ASAP7_75t_L (output Q, input D, input CLK);
  pac_model_latch u_latch (.Q(Q), .D(D), .OPEN(~CLK));
endmodule

module DLLx2_ASAP7_75t_L (output Q, input D, input CLK);
  pac_model_latch u_latch (.Q(Q), .D(D), .OPEN(~CLK));
endmodule

module DLLx3_ASAP7_75t_L (output Q, input D, input CLK);
  pac_model_latch u_latch (.Q(Q), .D(D), .OPEN(~CLK));
endmodule

// Clock gates of every drive strength
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  pac_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  pac_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  pac_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  pac_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  pac_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  pac_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  pac_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  pac_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  pac_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  pac_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
