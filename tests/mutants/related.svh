// ----------------------------------------------------------------------------
// related.svh   Lane words equal but for errored symbols' K bit
// ----------------------------------------------------------------------------

// Bits 9 and 7:0 of every symbol agree, bit 8 agrees unless bit 9 (error)
// is set, and an errored symbol carries byte 0
function automatic logic related(input logic [79:0] a, input logic [79:0] b);
  logic same;
  same = 1'b1;
  for (int k = 0; k < 8; k++) begin
    if (a[10*k + 9] != b[10*k + 9])                   same = 1'b0;
    if (a[10*k +: 8] != b[10*k +: 8])                 same = 1'b0;
    if (!a[10*k + 9] && a[10*k + 8] != b[10*k + 8])   same = 1'b0;
    if (a[10*k + 9] && a[10*k +: 8] != 8'h00)         same = 1'b0;
  end
  return same;
endfunction
