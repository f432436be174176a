// Two ports of the block: an input with a delay cell and a diode behind it,
// and an output from a buffer
module flinders_cov (snap_valid,
    mat_valid);
 input snap_valid;
 output mat_valid;

 wire snap_valid_held;
 wire mat_valid_early;

 sg13g2_dlygate4sd3_1 hold1 (.A(snap_valid),
    .X(snap_valid_held));
 sg13g2_antennanp ANTENNA_1 (.A(snap_valid));
 sg13g2_buf_4 output1 (.A(mat_valid_early),
    .X(mat_valid));
endmodule
