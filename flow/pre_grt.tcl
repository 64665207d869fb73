# Global route preparation

# Repair slew at global route with a wider margin
# The repair at global route is the last one that can add buffers. Its
# estimate put the 80-load net of tex_intake.texel_single's last buffer at
# 245.6 ps, under the 256 ps that a 20% margin allows, and the extracted
# routed design put it at 331.1 ps at FF against the 320 ps limit (runs/r10),
# 1.35 times the estimate. TFU_GRT_SLEW_MARGIN takes the place of SLEW_MARGIN
# for this stage's repair_design.
set ::env(SLEW_MARGIN) $::env(TFU_GRT_SLEW_MARGIN)
puts "pre_grt: slew margin of $::env(SLEW_MARGIN)% for the repair at global route"
