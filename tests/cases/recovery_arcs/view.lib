/* Hand-written case for tests/test_recovery_arcs.py, in the form of the
   router's timing views: one reset pin, one data pin, one output. */
library (case_view) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,10");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-20,-18");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("30,31");
        }
      }
    }
    pin("data") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("10,11");
        }
      }
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 1.0;
    }
    pin("bare") {
      direction : input;
    }
    pin("out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("50,51");
        }
      }
    }
  }
}
