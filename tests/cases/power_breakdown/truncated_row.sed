# Row 5000 of the power table loses its total column
# expect: instances.tsv line 5000: 5 fields where 6 are expected
5000s/\t[^\t]*$//
