/* Hand-written case for tests/test_recovery_arcs.py: the same block's view
   in its scan-shift mode, whose reset pin has a check against scan_clk. */
library (case_view_shift) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,20");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,40");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
    }
    pin("scan_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "scan_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("-25,-23",\
 "-24,-22");
        }
      }
    }
    pin("data") {
      direction : input;
      timing() {
        related_pin : "scan_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("12,13");
        }
      }
    }
    pin("bare") {
      direction : input;
    }
    pin("out") {
      direction : output;
    }
  }
}
