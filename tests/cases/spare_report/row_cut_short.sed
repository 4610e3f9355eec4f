# The list's first spare loses its domain column
# expect: unparsed item:
0,/^[0-9]/{/^[0-9]/s/\t[^\t]*$//}
