# Both regional stages register the same centre values. Kept as modules, they are not merged into one.
setattr -mod -set keep_hierarchy 1 broadcast_stage*
