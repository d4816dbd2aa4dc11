# After detailed routing: the router's own pass on markers that its rounds left

set left [finish_route]
puts "post_route: $left router markers left"
