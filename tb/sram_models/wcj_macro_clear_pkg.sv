// Word clears asked of the macro models

// The testbench fills in the names and the word, then adds one to the
// request count. Each macro model whose instance path ends in one of the
// names clears the word at its first clock edge after that and adds one to
// the clear count.
package wcj_macro_clear_pkg;
  string names[$];
  int word = 0;
  int unsigned requests = 0;
  int unsigned clears = 0;
endpackage
