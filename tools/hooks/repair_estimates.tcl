# Platform estimates for repair
set_estimate_model openroad
