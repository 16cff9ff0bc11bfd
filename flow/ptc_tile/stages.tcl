# ======================================================================
# stages.tcl : tile pipeline stages by register name
# ======================================================================

# Stages are counted from the edge m at which the pin registers load.
# Register endpoints are matched in this order and the first match
# counts, so grad_digits_q must come before grad.
set pipeline_stages {
  "m+1 partial products"  {tap_digit_q* tone_digits_q* valid_1*}
  "m+2 products"          {interpolated_q* tone_reduced_q* valid_2*}
  "m+3 difference"        {difference_q* valid_3*}
  "m+4 output"            {out_data* out_valid*}
  "m+5 gradient digits"   {grad_digits_q* valid_5*}
  "m+6 gradient"          {grad* grad_valid*}
  "configuration"         {*g_shadow* enable_shadow* enable_active* rotation_re* rotation_im* gradient_re* gradient_im* apply_delay*}
  "m pin registers"       {rst_q* tile_id_q* win_valid_q* cfg_* win_data_q* coef_q* phasor_q*}
}
