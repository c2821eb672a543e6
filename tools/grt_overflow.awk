# Overflow of the router's first global route and of its last incremental one
# The congestion table's total is the first route's overflow. A later route
# prints GRT-9010 with its overflow, or GRT-1279 when it leaves none.

/^Total / && first == "" {
  first = $NF
  last = $NF
}

/GRT-9010/ && match($0, /by [0-9]+ tracks/) {
  last = substr($0, RSTART + 3, RLENGTH - 10)
}

/GRT-1279/ {
  last = 0
}

END {
  if (first == "" || last == "") {
    print "overflow unknown: no congestion table in the log"
    exit 1
  }
  printf "overflow_first_route %s tracks\noverflow_final %s tracks\n", first, last
}
