/* Test case for tests/budget_view_fault.sh: a timing view of a small block
   in the form that write_timing_model writes. */
library (block) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.01000,  0.10000");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0050;
    }
    pin("in_a") {
      direction : input;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.10000");
        }
        fall_constraint(scalar) {
          values("0.60000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.20000");
        }
        fall_constraint(scalar) {
          values("0.20000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-0.10000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.70000");
        }
      }
    }
    pin("in_const") {
      direction : input;
      capacitance : 0.0030;
    }
    pin("out_y") {
      direction : output;
      capacitance : 0.0010;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.01000,  0.10000");
          values("0.60000,0.80000,1.20000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.01000,  0.10000");
          values("0.02000,0.05000,0.30000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.01000,  0.10000");
          values("0.90000,1.00000,1.10000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.01000,  0.10000");
          values("0.02000,0.04000,0.20000");
        }
      }
    }
  }
}
