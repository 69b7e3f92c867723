# Port buffers stay through every later repair: each switching port needs one of its own
set_opt_config -keep_port_buffers 1
