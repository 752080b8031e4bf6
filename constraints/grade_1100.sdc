# Mattock-CVD speed grade of 1,100 MHz
# The core clock's period in ps, read ahead of func.sdc and shift.sdc. The neighbours' delays at the ports stay
# as at 1,000 MHz, so the port budgets in func.sdc keep their values in ps and the block takes the whole 91 ps
# cut of the period on its side of each port path; the register and scan ports take 40% of their own clock's
# period.
set clk_period 909
