
# ATTEMPT: SPARE REACH
# Release 1.5's layout keeps 74 clusters against release 1.1's 71 and a
# nearer mean, but its 90th percentile distance from a unit cell to the
# nearest cluster is 112.4 um against 111.7 um, with the farthest cell at
# 170.8 um. A cluster is added at each unit cell farther than 150 um; at
# 120 um more than the rule's ten clusters were needed.
set spare_reach 170.0
