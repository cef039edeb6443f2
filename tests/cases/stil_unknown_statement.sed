# stil_unknown_statement.sed : a statement outside the subset before pattern 2
/^  "pattern 2": Call "load_unload" {$/ i\
  IddqTestPoint;
