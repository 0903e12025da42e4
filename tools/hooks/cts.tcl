# The router's tree builder trades skew for slack unless a limit is given.
lappend tree_options -max_skew $clock_max_skew
