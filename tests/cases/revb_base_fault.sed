# The base misses revision B's input budget by half a nanosecond
s/^pins moved: in_ [-0-9.]* ns,/pins moved: in_ -0.500 ns,/
