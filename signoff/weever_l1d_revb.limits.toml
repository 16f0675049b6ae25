# the L2 slice moves to the east in revision B, and its channels get 520 ps
kind = "block"
kit = "asap7"

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
