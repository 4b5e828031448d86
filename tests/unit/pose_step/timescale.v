// Pose step bench time unit

`timescale 1ns / 1ps
