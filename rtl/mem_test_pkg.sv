// Memory test broadcast

package mem_test_pkg;

  // Registered wires from the sequencer to every memory interface
  typedef struct packed {
    logic       enable;
    logic       clear;
    logic       write;
    logic       read;
    logic [8:0] address;
    logic       data_even;
    logic       data_odd;
    logic       check;
    logic       check_upper;
    logic       expect_even;
    logic       expect_odd;
  } test_bus_t;

endpackage
