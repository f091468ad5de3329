// =============================================================================
// fecd_decoder.sv: component decode of one state entry
// =============================================================================

module fecd_decoder
  import fecd_window_pkg::*;
(
  input  logic            active,
  input  logic [7:0]      syndrome,
  input  logic [6:0]      index,
  input  logic [7:0]      index_column,
  input  logic            armed,
  output logic            propose,
  output logic            double,
  output logic [1:0][6:0] position,
  output logic            flips_index
);

  logic       odd;
  logic [6:0] found;

  assign odd = ^syndrome;

  // Single error by syndrome, double error through the least reliable bit.
  // Both lookups run at once and the parity picks one.
  assign found = odd ? code_position(syndrome) : code_position(syndrome ^ index_column);

  assign propose     = active & (|syndrome) & (odd | armed);
  assign double      = !odd;
  assign position[0] = odd ? found : index;
  assign position[1] = found;
  assign flips_index = !odd | (syndrome == index_column);

endmodule
