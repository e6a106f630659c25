module vt_bad (a, y);
  input a;
  output y;

  assign y = a;
endmodule
