# ==============================================================================
# priority.sby  -  proof of the sticky flags' set over clear
# ==============================================================================

# Run from the repository root, with HELD_RTL naming the patched RTL folder.

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top core_control \
  rtl/flinders_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/core_control.sv \
  gate_cell.sv priority.sv
prep -top core_control

[file gate_cell.sv]
// The PDK clock gate passes the clock through. Every gated register tests
// its own enable as well, and none of them feeds the flags.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  assign GCLK = CLK;
endmodule

[files]
rtl $HELD_RTL
eco/input_held/priority.sv
