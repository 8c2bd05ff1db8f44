# Clock constraints of the crossing check's self-test (make crossings-selftest), from the environment
import os
ctx.addClock("clk_mem", float(os.environ["MEM_MHZ"]))
ctx.addClock("clk_sys", float(os.environ["SYS_MHZ"]))
