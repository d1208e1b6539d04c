# Mean register arrival at the slow corner, the same for both partitions
set insertion_target 270.0
