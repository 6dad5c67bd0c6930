package mrs_mutant;

  // +mutant=N turns mutant N on, +mutant_scope=TEXT keeps it to instances whose path holds TEXT
  function automatic int chosen();
    int number;
    if (!$value$plusargs("mutant=%d", number)) number = 0;
    return number;
  endfunction

  int number = chosen();

  // cycles in which the mutated logic gives another value than the frozen RTL
  int activations = 0;

  function automatic bit in_scope(string path);
    string scope;
    if (!$value$plusargs("mutant_scope=%s", scope)) return 1;
    for (int i = 0; i + scope.len() <= path.len(); i++) begin
      if (path.substr(i, i + scope.len() - 1) == scope) return 1;
    end
    return 0;
  endfunction

endpackage
