# Timing libraries

dict for {corner files} $corner_libraries {
    foreach file $files {
        read_liberty $file
    }
}
