# Cells that repair may not use

# Bar them before the stages that repair without doing so themselves
set_dont_use $::env(DONT_USE_CELLS)
