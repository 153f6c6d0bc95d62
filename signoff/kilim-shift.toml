# kilim-HRE chip with the shift workload: every chain shifting an alternating
# pattern, at the test clock

include = "signoff/kilim.toml"

# The window is the stretch after the longest chain has filled, which the
# shift run prints under the same names as the functional workload's.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
