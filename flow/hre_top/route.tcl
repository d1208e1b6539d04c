# The partitions count in repair's utilization, and the top's own cells
# fill only its strips
set ::grt_utilization 90
