library (qm_slice_ss) {
  cell ("qm_slice") {
    pin("core_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_4) {
 values("237.5,239.27");
        }
        cell_fall(template_4) {
 values("247.91,249.61");
        }
      }
    }
    pin("enq_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("10.5,11.5");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-36.1,-34.1",\
 "-37.77,-35.77");
        }
        fall_constraint(template_1) {
 values("-32.12,-30.4");
        }
      }
    }
    pin("deq_rsp_valid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("308.65,314.61");
        }
        rise_transition(template_3) {
 values("23.8,31.23");
        }
        cell_fall(template_2) {
 values("304.64,309.57");
        }
      }
    }
  }
}
