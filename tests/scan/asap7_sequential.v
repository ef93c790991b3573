// ============================================================================
// asap7_sequential.v  Behaviour of ASAP7 flops, latches and clock gates
// ============================================================================

// Each cell of the kit is a thin wrapper, written per run, around one of
// these modules. The stored value is the true state, so QN is its inverse.
// A clock edge from 0 to X, as a clock gate with an unknown enable gives,
// makes the state unknown unless it already equals the data.

// ----------------------------------------------------------------------------
// Flop
// ----------------------------------------------------------------------------
module asap7_flop #(
  parameter FALLING = 0
) (
  input  CLK,
  input  D,
  output Q,
  output QN
);

  reg state;
  wire clock = FALLING ? ~CLK : CLK;

  always @(posedge clock) begin
    if (clock === 1'b1) begin
      state <= D;
    end else if (state !== D) begin
      state <= 1'bx;
    end
  end

  assign Q  = state;
  assign QN = ~state;

endmodule

// ----------------------------------------------------------------------------
// Scan flop
// ----------------------------------------------------------------------------
module asap7_scan_flop #(
  parameter FALLING = 0
) (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output Q,
  output QN
);

  reg state;
  wire clock = FALLING ? ~CLK : CLK;
  wire data  = SE ? SI : D;

  always @(posedge clock) begin
    if (clock === 1'b1) begin
      state <= data;
    end else if (state !== data) begin
      state <= 1'bx;
    end
  end

  assign Q  = state;
  assign QN = ~state;

endmodule

// ----------------------------------------------------------------------------
// Flop with asynchronous set and reset
// ----------------------------------------------------------------------------
// Both asserted, or either unknown, leaves the state unknown.
module asap7_flop_set_reset (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    case ({RESETN, SETN})
      2'b11:   state <= CLK === 1'b1 || state === D ? D : 1'bx;
      2'b01:   state <= 1'b0;
      2'b10:   state <= 1'b1;
      default: state <= 1'bx;
    endcase
  end

  assign QN = ~state;

endmodule

// ----------------------------------------------------------------------------
// Latch
// ----------------------------------------------------------------------------
module asap7_latch #(
  parameter LOW = 0
) (
  input  CLK,
  input  D,
  output Q
);

  reg state;
  wire transparent = LOW ? ~CLK : CLK;

  always @(transparent or D) begin
    if (transparent === 1'b1) begin
      state = D;
    end else if (transparent !== 1'b0 && state !== D) begin
      state = 1'bx;
    end
  end

  assign Q = state;

endmodule

// ----------------------------------------------------------------------------
// Integrated clock gate
// ----------------------------------------------------------------------------
// The enable latch is transparent while CLK is low, so GCLK never glitches.
module asap7_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable = ENA | SE;
    end else if (CLK !== 1'b1 && enable !== (ENA | SE)) begin
      enable = 1'bx;
    end
  end

  assign GCLK = CLK & enable;

endmodule
