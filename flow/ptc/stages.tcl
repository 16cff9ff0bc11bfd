# ======================================================================
# stages.tcl : top endpoints by unit and tracker stage
# ======================================================================

# Endpoints are matched in this order and the first match counts, so
# the longer tracker names come before their prefixes.
set pipeline_stages {
  "tracker v+1 taps"          {u_tracker.tap_*}
  "tracker v+2 tables"        {u_tracker.table_* u_tracker.u_table_*}
  "tracker v+3 partials"      {u_tracker.partial*}
  "tracker v+4 products"      {u_tracker.product*}
  "tracker v+5 detector"      {u_tracker.detector*}
  "tracker v+6 gains"         {u_tracker.proportional* u_tracker.integral_step*
                               u_tracker.integral_round* u_tracker.tau_partial*}
  "tracker v+7 filter"        {u_tracker.loop_out* u_tracker.integral*
                               u_tracker.filter_valid* u_tracker.tau_product*}
  "tracker v+8 NCO, tau"      {u_tracker.nco_phase* u_tracker.tau*}
  "coefficient generator"     {u_coef_gen.*}
  "weighted phasor"           {u_phasor.*}
  "LMS update"                {u_lms.*}
  "input stage"               {u_input_stage.*}
  "SRAM pins"                 {u_delay_buffer.u_sram_*}
  "delay buffer"              {u_delay_buffer.*}
  "feeder"                    {u_feeder.*}
  "tile pins"                 {u_tile_*}
  "output stage"              {u_output_stage.*}
  "register file"             {u_regfile.* u_cfg_bus.* u_config.*}
  "resets"                    {u_reset.*}
}
