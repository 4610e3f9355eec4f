# The list leaves out the first cluster's NOR2
# expect: spare unlisted: spare_000_nor2_0
/\tspare_000_nor2_0\t/d
