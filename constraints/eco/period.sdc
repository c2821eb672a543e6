# Core period of the ECO revision

# Read ahead of a level's SDC, which takes the period and every bound that follows from it
set ::core_period 666
