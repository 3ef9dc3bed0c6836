// Change classes shared by the change compactor and the run-length coder.
package compactor_pkg;

  // Values equal the type field of the matching code
  typedef enum logic [1:0] {
    CLASS_NONE    = 2'd0,
    CLASS_SPARSE  = 2'd2,
    CLASS_LITERAL = 2'd3
  } change_class_t;

endpackage
