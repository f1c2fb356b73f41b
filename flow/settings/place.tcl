# placement
set place_density 0.62
set modes {func shift capture mbist}
set constraints_dir constraints
