# Top level constraints for the flow
source $::env(PROJECT_DIR)/flow/sdc/iona_spmv_func.sdc

# Keep slews short, so that repair buffers the long nets of the strip early. The kit's 2.5 ns limit
# lets a weak gate drive a wire across the strip, and sign-off keeps that limit.
set_max_transition 0.75 [current_design]
