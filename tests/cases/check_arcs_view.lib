/* A timing view cut to one input, in the form that write_timing_model gives,
   for tests/cases/check_arcs_test.tcl. Written by hand for the test. */
library (test_view) {
  time_unit : "1ns";
  cell ("test_view") {
    pin("d_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.00000");
        }
        fall_constraint(scalar) {
          values("1.10000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("2.00000");
        }
        fall_constraint(scalar) {
          values("2.10000");
        }
      }
    }
  }
}
