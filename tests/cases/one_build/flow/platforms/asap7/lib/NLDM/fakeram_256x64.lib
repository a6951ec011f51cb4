library(fakeram_256x64) { }
