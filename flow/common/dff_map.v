// Register mapping with the inversion at D
//
// The kit's flops have only QN. Storing the inverted value puts the
// inverter ahead of D, where ABC folds it into the driving logic, instead
// of behind QN on every register output. With the inverted value stored,
// an asynchronous reset to 0 uses the cell's SETN and a set to 1 its RESETN.
//
// The flow takes the cell list for dfflegalize from lines that begin with
// "module" and a plain name, which escaped names are not, so this comment
// carries the names it needs:
/*
module $_DFF_P_
module $_DFF_N_
module $_DFF_PN0_
module $_DFF_PN1_
module $_DFF_NN0_
module $_DFF_NN1_
*/

// Plain registers
module \$_DFF_P_ (input D, input C, output Q);
  wire stored_n;

  \$_NOT_ invert (.A(D), .Y(stored_n));
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(stored_n), .QN(Q));
endmodule

module \$_DFF_N_ (input D, input C, output Q);
  wire stored_n;
  wire clock_n;

  \$_NOT_ invert (.A(D), .Y(stored_n));
  \$_NOT_ invert_clock (.A(C), .Y(clock_n));
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(clock_n), .D(stored_n), .QN(Q));
endmodule

// Registers with an asynchronous reset or set
module \$_DFF_PN0_ (input D, input C, input R, output Q);
  wire stored_n;

  \$_NOT_ invert (.A(D), .Y(stored_n));
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(stored_n), .SETN(R), .RESETN(1'b1), .QN(Q));
endmodule

module \$_DFF_PN1_ (input D, input C, input R, output Q);
  wire stored_n;

  \$_NOT_ invert (.A(D), .Y(stored_n));
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(stored_n), .SETN(1'b1), .RESETN(R), .QN(Q));
endmodule

module \$_DFF_NN0_ (input D, input C, input R, output Q);
  wire stored_n;
  wire clock_n;

  \$_NOT_ invert (.A(D), .Y(stored_n));
  \$_NOT_ invert_clock (.A(C), .Y(clock_n));
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(clock_n), .D(stored_n), .SETN(R), .RESETN(1'b1), .QN(Q));
endmodule

module \$_DFF_NN1_ (input D, input C, input R, output Q);
  wire stored_n;
  wire clock_n;

  \$_NOT_ invert (.A(D), .Y(stored_n));
  \$_NOT_ invert_clock (.A(C), .Y(clock_n));
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(clock_n), .D(stored_n), .SETN(1'b1), .RESETN(R), .QN(Q));
endmodule
