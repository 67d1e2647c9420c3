# MEMORY TEST

# A_BIST_EN selects each macro's port and clock. Its Liberty view has no check on it, so the path from the mode
# register is bounded by one core period. The switch itself is safe because no access is under way in the cycle
# when the mode changes, which the testbench asserts.
set_max_delay 7.30 -to [get_pins {u_banks.u_bank_a.u_macro/A_BIST_EN u_banks.u_bank_b.u_macro/A_BIST_EN u_records.u_queue_low.u_macro/A_BIST_EN u_records.u_queue_high.u_macro/A_BIST_EN}]
