# MEMORY TEST

# A_BIST_EN is a quasi-static mode select and stays untimed: the macro's Liberty view has no check on the pin, so
# no delay constraint can apply there. The change-over is safe because neither port of a macro is enabled in
# the cycle before or after test_active changes, which the change_over assertions of the bank and queue units
# hold in every simulation.

# The selected read word runs from the read registers beside the macros and the registered selects along the
# macro row to the register file's read data register, which takes it one cycle after a read of MEM_READ_LOW or
# MEM_READ_HIGH performed while ACTIVE is high. The selects and the gated read registers settle on the edge on
# which ACTIVE rises, and in the mode the word changes only with a test read or a write of MEMTEST, each at least
# one register access (about eight clk_reg cycles, about 22 core cycles) before the read, so these paths have
# two cycles. The read_word_held assertion of the test module holds this in every simulation.
set_multicycle_path 2 -setup -from [get_cells {u_memtest.read_select* u_banks.capture_* u_records.capture*}] -to [get_cells {u_reg_file.core_rdata*}]
# The hold check of the same two-cycle paths stays at the launch edge.
set_multicycle_path 1 -hold -from [get_cells {u_memtest.read_select* u_banks.capture_* u_records.capture*}] -to [get_cells {u_reg_file.core_rdata*}]
