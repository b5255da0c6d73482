# Modes and scan-port budgets at the release's clock, shared by the release and ECO 1

[[mode]]
name = "func_A"
sdc = ["constraints/func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/func_B.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports: the project's own budgets, a fifth of the chain clock's period in the functional
# modes, where they are held by case analysis, and 2 ns against scan_clk in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_A"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_B"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
