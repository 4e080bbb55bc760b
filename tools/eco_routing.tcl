# Routing of the routed ECO's edits

# laypnr's follow_edits places the cells that changed and routes the nets that changed; with -detailed it also
# runs detailed_route and extraction. The first call opens the session that global_route -end_incremental closes.
proc route_edits {args} {
  return [follow_edits {*}$args]
}
