# Mattock-CVD speed grade of 1,000 MHz (release 1.0)
# The core clock's period in ps, read ahead of func.sdc and shift.sdc. Port budgets stay in ps in func.sdc and
# are the same in both grades; the register and scan ports take 40% of their own clock's period.
set clk_period 1000
