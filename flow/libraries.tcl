# Liberty at the slow and fast corners, and the cells that repairs leave alone
# The fast files carry the slow ones' names with _FF_; the macros have one view for both.

define_corners ss ff
foreach lib $lib_files {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}

set_dont_use $repair_dont_use
