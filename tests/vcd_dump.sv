// Value change dump of a bench's run, bound into the bench so that the bench itself stays as released
module vcd_dump;
  string path;

  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
    end
  end
endmodule
