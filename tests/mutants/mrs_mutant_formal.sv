package mrs_mutant;

  localparam int number = `MUTANT;

endpackage
