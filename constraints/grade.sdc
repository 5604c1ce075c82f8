# Speed grade
# The period of clk in the functional mode, in ns. It is the one place the
# grade is set: both levels' functional constraints, the reset and ring
# crossing bounds, the timing views and flat timing read it from here, the
# designs' clock entries are written from it by scripts/grade.py, and the
# project's own benches take it as +period_ns. The specification's ceiling
# for it is in the locked limits.
set clk_period 7.5
