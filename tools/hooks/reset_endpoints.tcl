# Endpoints behind the asynchronous resets, by the router's own fanout walk
set reset_endpoints [get_fanout -from $resets -endpoints_only]
