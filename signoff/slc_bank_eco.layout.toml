# slc_bank_eco: the functional ECO's part of the sign-off, against the signed-off bank

# The start is build/slc_bank/final.odb, as make final-slc_bank_eco copies it once its DEF
# fingerprint matches the signed-off one (BANK_ECO_START_FINGERPRINT in the make file).
# The ECO keeps the ports, their pins, the outline and the clock tree. Its cells are not
# held by a kind here: the patch frees, adds and removes gates by the hundred, and the
# goal below bounds what moved.
[frozen]
start = "build/slc_bank_eco/frozen/final.odb"
keep = ["ports", "pins", "outline", "clock_tree"]
reason = "functional ECO of the late change on the signed-off bank"

# At least 97% of the signed-off bank's standard cells neither moved nor removed. The
# start's count is the final count less what was added, plus what was removed; a renamed
# register counts as removed and added.
[[goal]]
figure = "unmoved_cells_pct"
value = "100 * (placed_cells - cells_added - cells_moved) / (placed_cells - cells_added + cells_removed)"
min = 97
