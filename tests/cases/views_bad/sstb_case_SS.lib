/* An excerpt of sstb_a0_SS.lib as laypnr writes it, its tables read at their smallest transitions and at a load of
   10 fF, with one fault by hand: the setup and hold arcs of rec_valid refer to hclk, not clk. */
library (sstb_case_SS) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  cell ("sstb") {
    area : 47390.333;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 12.8950;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) { values("675.81"); }
        fall_constraint(scalar) { values("675.81"); }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("245.02"); }
        cell_fall(scalar) { values("258.57"); }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("333.02"); }
        cell_fall(scalar) { values("356.02"); }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 8.8639;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("106.84"); }
        cell_fall(scalar) { values("114.79"); }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("114.67"); }
        cell_fall(scalar) { values("128.26"); }
      }
    }
    pin("rec_valid") {
      direction : input;
      capacitance : 4.6889;
      timing() {
        related_pin : "hclk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("184.59"); }
        fall_constraint(scalar) { values("210.35"); }
      }
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.13"); }
        fall_constraint(scalar) { values("0.85"); }
      }
    }
    pin("rec_ready") {
      direction : output;
      capacitance : 9.1277;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) { values("450.28"); }
        cell_fall(scalar) { values("454.44"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("559.01"); }
        cell_fall(scalar) { values("563.23"); }
      }
    }
    pin("out_valid") {
      direction : output;
      capacitance : 3.2257;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) { values("515.28"); }
        cell_fall(scalar) { values("510.38"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("595.39"); }
        cell_fall(scalar) { values("596.46"); }
      }
    }
    pin("out_ready") {
      direction : input;
      capacitance : 6.9856;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("204.65"); }
        fall_constraint(scalar) { values("216.9"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("-11.11"); }
        fall_constraint(scalar) { values("-10.74"); }
      }
    }
    pin("out_last") {
      direction : output;
      capacitance : 0.1782;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) { values("570.35"); }
        cell_fall(scalar) { values("566.26"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("595.98"); }
        cell_fall(scalar) { values("592.0"); }
      }
    }
    pin("irq") {
      direction : output;
      capacitance : 4.7869;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) { values("261.74"); }
        cell_fall(scalar) { values("257.19"); }
      }
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("269.06"); }
        cell_fall(scalar) { values("264.73"); }
      }
    }
  }
}
