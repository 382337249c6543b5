// Shared state between the top unit testbench and its partition models.
package top_unit_pkg;

  typedef logic [43:0] entry_t;
  typedef logic [40:0] output_t;

  // STRIPE LINK CAPTURE
  entry_t  captured [4][$];
  int      ready_percent = 100;
  int      link_errors = 0;

  // OUTPUT STREAMS
  output_t sent [4][$];
  int      out_valid_percent = 50;

endpackage
