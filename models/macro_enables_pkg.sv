// Enable levels of the macro models, which the testbench reads.
package macro_enables_pkg;

  localparam int MAX_MODELS = 32;

  int models = 0;                       // model instances, each with its index
  bit high[MAX_MODELS];                 // an enable of the model is high or unknown
  string names[MAX_MODELS];

endpackage
