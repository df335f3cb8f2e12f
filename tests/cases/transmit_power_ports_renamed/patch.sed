# The partitions sit under other scope names, so their pins take no activity.
s/^\$scope module u_port\([0-3]\) \$end$/$scope module v_port\1 $end/
