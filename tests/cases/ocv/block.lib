/* Refusal case of flow/common/ocv_views.py: a block with two inputs and one output. */
library (block_slow) {
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("11.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("21.00000");
        }
      }
    }
    bus("b") {
      bus_type : b;
      direction : input;
    pin("b[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-5.00000");
        }
        fall_constraint(scalar) {
          values("-6.00000");
        }
      }
    }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("100.00000");
        }
      }
    }
  }
}
