# Registers of release 1.0 whose next state the patch changes, one regular expression a line, matched against
# the instance names that synthesis gives them. Registers that only the patched netlist has are new, and are
# found without a list.

# The APB decode forwards word 7, which changes the transfer control and the held request
^u_apb\.(state|req_addr|req_wdata)\[\d+\]\$
^u_apb\.(req|req_write|pready|pslverr)\$

# The read multiplexer returns OUT_CLIP in bits 15:0; bits 31:16 read zero as before
^u_core_regs\.ack_rdata\[([0-9]|1[0-5])\]\$
