/* PLL timing view, fast corner */

/* Units are the standard cells' own (ps, fF), so the order in which the
   libraries are read never changes the time unit. */
library (acl_pll_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";

  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  /* The PLL rail is taken at the core's corner voltage. */
  voltage_map (VDDA, 0.77);
  voltage_map (VSS, 0);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  default_max_transition : 320;
  default_fanout_load : 1;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_cell_leakage_power : 0;

  lu_table_template (pll_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 30");
    index_2 ("1, 5.5, 10");
  }
  lu_table_template (pll_slew_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 5.5, 10");
  }
  type (pll_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (acl_pll) {
    area : 2000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* The 4 mA drawn from VDDA is given to the IR analysis by the power
       table of the plan, so no leakage is stated here to count it twice. */
    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      max_transition : 30;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    /* Setup and hold are the specification's figures at every corner. */
    bus (div) {
      bus_type : pll_div_bus;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("100");
        }
        fall_constraint (scalar) {
          values ("100");
        }
      }
    }

    /* The core clock is created on clk_out, so it has no arc from ref_clk. */
    pin (clk_out) {
      direction : output;
      max_capacitance : 10;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    /* The lock detector counts reference cycles, so lock is given an arc
       from the rising edge of ref_clk and its net has a launching clock.
       The flag is still treated as asynchronous and synchronized wherever
       it is used, because no setup window is guaranteed at its receivers. */
    pin (lock) {
      direction : output;
      max_capacitance : 10;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (pll_delay_template) {
          values ( \
          "152, 161, 170", \
          "159.5, 168.5, 177.5" \
          );
        }
        cell_fall (pll_delay_template) {
          values ( \
          "152, 161, 170", \
          "159.5, 168.5, 177.5" \
          );
        }
        rise_transition (pll_slew_template) {
          values ("13.6, 25.3, 37");
        }
        fall_transition (pll_slew_template) {
          values ("13.6, 25.3, 37");
        }
      }
    }
  }
}
