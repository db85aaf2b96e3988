// Supply pad, pad ring power
module pad_iovdd;

  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
