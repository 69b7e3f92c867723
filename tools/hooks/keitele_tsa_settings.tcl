# Settings of every stage of the top
# No limit asks for the cures against switching neighbours on the tiles' inputs and on wires over
# the tiles; they doubled the top's buffers at global routing.
set_signoff_parts -noise_cures 0

# Port buffers stay through every later repair: each switching port needs one of its own.
set_opt_config -keep_port_buffers 1
