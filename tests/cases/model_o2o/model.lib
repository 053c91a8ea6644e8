/* test input for scripts/model_o2o.py, written for this project in the layout of the router's models */
library (o2o_case) {
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,10");
  }
  cell ("o2o_case") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("clk2") {
      direction : input;
      clock : true;
    }
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("10,9.5",\
 "11,10.5");
        }
        fall_constraint(template_1) {
 values("12,11.5",\
 "13,12.5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-36.05,-34.33",\
 "-37.14,7.2");
        }
        fall_constraint(template_1) {
 values("-20,-19.99",\
 "-0.5,0");
        }
      }
    }
    pin("b") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("1,2",\
 "3,4");
        }
        fall_constraint(template_1) {
 values("5,6",\
 "7,8");
        }
      }
    }
    pin("c") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("1,2",\
 "3,4");
        }
        fall_constraint(template_1) {
 values("5,6",\
 "7,8");
        }
      }
      timing() {
        related_pin : "clk2";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("1,2",\
 "3,4");
        }
        fall_constraint(template_1) {
 values("5,6",\
 "7,8");
        }
      }
    }
  }
}
